Equivalence against RTL that changed during the run
===================================================

The first run of the whole CI sequence on the full design (synthesis, layout
through the scan stitch, the floorplan check and its faults, the early
sign-off run and the equivalence check) took 10 minutes. Every step passed
but the last, where the checker found no relation between the registers and
gave no answer: 280 registers of the reference had no partner in the
netlist. The first of them was ``u_datapath.write_entry``, which the
synthesized netlist did not have.

The datapath RTL had been edited between synthesis and the writing of the
reference, in the working tree that the run read. A second try, with both
resets named and 23 minutes of search, gave no answer either, for the same
reason.

The run was repeated on a frozen copy of the working tree, and the same job
then proved the stitched netlist equal to the RTL in 30 s, with ``scan_en``
held at 0.

=================  ================  ==========
RTL                verdict           run time
=================  ================  ==========
edited meanwhile   no answer         4 min
frozen copy        equal             30 s
=================  ================  ==========

CI reads one checkout, and make resynthesizes whenever the RTL's content
changes, so the job needs no reset and no change. Runs on a tree that others
are editing are made on a frozen copy.
