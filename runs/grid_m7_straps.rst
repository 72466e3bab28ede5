Power grid from M6 to M8
========================

The plan joins the M5 and M6 straps to the M8 and M9 supply straps. With no
straps on M7 the grid generator builds no via stack from M6 to M8. It then
left the whole core without M6 straps, found the cell rails and the macro
pins of both nets cut off from the supply pins, and stopped the grid stage.

Sparse M7 straps (0.544 um every 21.6 um for each net, about 5% of the M7
tracks) now carry the connection, with an M6 to M7 cut pitch of 0.078 um.
The grid then passes the connectivity check on both nets, and every supply
pin of the 3,575 taps, the 7 macros and all cells is on its net.

===================  =====================  ==========================
grid                 grid stage             supply nets
===================  =====================  ==========================
M6 to M8 directly    stops                  rails and macros cut off
M7 straps between    passes                 each net in one piece
===================  =====================  ==========================

The via spacing of the M6 to M7 and M8 to M9 arrays is not checked until the
sign-off DRC deck runs on a routed GDS, and the static IR drop is not
computed until the power check runs on the routed design.
