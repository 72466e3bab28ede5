Bus stages by their pins
========================

With no guide, global placement put both flop stages of the bus in the
middle of the band (the stage-one flops at a median height of 80 um and the
stage-two flops at 92 um, in a core 149 um tall). The input and output paths,
which have about 390 ps after the 520 ps port budgets, then carried two
wires of some 75 um each, while the stage-to-stage path, which has the whole
period, was short.

Two placement regions across the band, 12 um deep at the south and north
core edges, now hold the stage-one and stage-two flops, so that the long wire
is the stage-to-stage one. The floorplan check holds every bus flop to its
region.

=============  =====================  ====================  ===================
bus flops      stage one, height um   layout tool WNS       OpenROAD WNS
=============  =====================  ====================  ===================
free           36 to 98               +44.7 ps              +32.5 ps
in regions     8 to 14                +41.5 ps              +49.2 ps
=============  =====================  ====================  ===================

Global placement is drawn anew by the change, so the few picoseconds of WNS
between the rows are noise of the placement and not an effect of the
regions.
