Synthesis at one and two dot-product units
==========================================

The full RTL was synthesized at SS with ``DOT_UNITS`` set to 1 and to 2, from
one frozen copy of the working tree, to choose the configuration whose cell
count is nearest the planned 52,000.

============  =======  =========  ==========  ===================  ==========
DOT_UNITS     cells    registers  area um2    slack by estimate    run time
============  =======  =========  ==========  ===================  ==========
1             65,186   13,408     17,114      +2 ps                22 s
2             98,145   18,036     21,582      +2 ps                39 s
============  =======  =========  ==========  ===================  ==========

The area includes the seven macros (7,956 um2). Both counts include the
registers that the equivalence and RTL checks need kept. One unit is the
nearer to 52,000, and the layout runs in this folder use it.

Synthesis gives SLVT a leakage price, which held it to 4% of the cells at
one unit. The slack is synthesis's own estimate of the layout, not a timing
of it.
