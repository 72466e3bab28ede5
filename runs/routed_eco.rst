Routed design ECO
=================

The ECO stage reads the filled, routed database, extracts its wires and
times both corners. It repairs only when setup slack is under 0 ps or hold
slack under 5 ps, and then takes out the fillers, repairs, legalizes the
new and resized cells, removes the wires of every net on a cell that was
added, resized or moved, routes those nets again, fills the rows and
extracts once more. On the final layout it found setup at +25.1 ps and hold
at +10.0 ps, so it changed nothing.

To see that the repair path works, the same stage was run on a scratch copy
of the filled database with a hold margin of 12 ps:

==============================  ==============  ==============
item                            ECO stage       scratch trial
==============================  ==============  ==============
hold margin                     5 ps            12 ps
endpoints repaired              0               224
hold buffers added              0               1,754
nets routed again               0               4,050
router violations at the end    0               0
func SS setup                   +25.1 ps        +25.0 ps
func FF hold (both corners)     +10.0 ps        +12.0 ps
==============================  ==============  ==============

The trial's router started from 107 violations and cleared them in four
passes, and the whole trial took under a minute on 8 threads. Its database
was not kept. The trial's hold figure is from the stage's own session with
both corners loaded, not from a session with FF alone.
