Floorplan at 64 and 128 entries
===============================

The floorplan script was run on netlists synthesized at 64 and 128 entries a thread, to see that the macro arrangement
follows the bank count without typed coordinates. The floorplan check was run on each floorplan DEF for its macro
items.

===========  ======  =======  ===========  ================  ===========  ==============  ===========
EPT          Macros  Columns  Core (um)    West strip (um)   Channel      Macro overlap   Orientation
===========  ======  =======  ===========  ================  ===========  ==============  ===========
64           12      2        128.0        17.5              8.01 um      none            all R0
96           18      3        151.4        19.7              8.01 um      none            all R0
128          24      4        173.2        18.7              8.01 um      none            all R0
===========  ======  =======  ===========  ================  ===========  ==============  ===========

Every macro lay inside the core and none overlapped another. Each column of six stands 120.8 um tall, centred in
the core. At 128 entries the four columns take 58.4 um of the 173.2 um core width.

What was not checked
--------------------

Only the 64-entry design was placed after this (see the next record). The utilization items fail on these DEFs,
because they are read before scan replacement, which adds the scan flops' area.
