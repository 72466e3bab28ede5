Threshold voltage during placement and repair
=============================================

Timing-driven global placement and repair resize cells, and the layout tool
is free to change a cell's threshold voltage while it does. On the full
design that took SLVT from 2.9% to 11.2% of the cells in global placement
alone, and the placement came out slower:

=========================  =========  ==============
sizing                     SLVT       WNS after GPL
=========================  =========  ==============
threshold free             11.2%      +3.6 ps
threshold kept             2.9%       +30.6 ps
=========================  =========  ==============

Every layout stage now keeps the threshold that synthesis chose
(``set_opt_config -keep_sizing_vt 1``), so the share of SLVT cells is set by
synthesis, where its price holds it under 25%. The floorplan check counts the
share on every placed design. Where a later stage needs SLVT to close a path,
it has to swap those cells on purpose.
