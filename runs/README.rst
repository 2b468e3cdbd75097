Runs
====

Each row is a run that decided something. Slacks are at the slow corner in ns, from the stage's own report unless the
record says otherwise. Synthesis slacks assume ideal clocks and fan-out wire loads, with no repair, so they are only
a guide to the paths that placement will meet. A dash marks a figure that the stage does not produce.

=====================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
Run                    Stage       EPT          WNS      TNS      Hold WNS  DRC  Overflow         Area (cells, um2)
=====================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
01_first_synthesis     synthesis   64           -0.253   -22.0    -         -    -                42,695 cells, 6,702
01_first_synthesis     synthesis   96           -0.169   -36.2    -         -    -                60,652 cells, 9,581
01_first_synthesis     synthesis   128          -0.617   -79.1    -         -    -                82,226 cells, 12,688
=====================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
