First sign-off of a routed layout
=================================

The first whole sign-off ran on a routed 64-entry layout (``signoff run signoff/ibaneta_lq.toml -D
flow=build/flowa/r64``, 55 minutes at four jobs). The netlist came from the RTL of 15:13 UTC on 2026-12-20. The
floorplan stage was a copy of ``flow/floorplan.tcl`` with ``place_macro -exact`` taken out, because with it the
macro pins lay between the M4 tracks and detailed routing stopped (see the run record "Flow checks on the placed 64-entry design"). Without it the
router finished with no violation after four iterations.

Results
-------

=========================  ==================  ==============================================================
Check                      Result              Figure or cause
=========================  ==================  ==============================================================
slack                      pass, 42 of 42      setup 0.036 ns (func, SS), hold 0.009 ns (func, FF)
clocks                     pass                skew 0.030 ns, latency 0.248 ns, clock slew 24.6 ps
sdc, constrained           pass
exceptions                 pass
routing, drc, lvs          pass                0 router violations; DRC on 40 of 196 windows
placement, grid, macros    pass                utilization 51.1% of a 128.8 um square core
equiv                      pass                scan_en held low, scan outputs not compared
size                       pass                45,659 synthesized cells (45,463 without buffers and ties)
structure                  fail                28 unread write-data bits of the register port
crossings                  fail                1,827 crossings of the register port with no entry
electrical                 fail                540 ports with no buffer between the pin and logic
rtl                        fail                386 registers differ: the RTL had changed after synthesis
bench and all that use it  error               the bench does not build (``lq_env`` not in the file list)
goals                      error               no bench figures, since the bench did not run
record                     error               ``runs/signoff.csv`` holds no row yet
=========================  ==================  ==============================================================

Fixes
-----

The configuration now lists the register port's two synchronizers (request and acknowledge), its command and read
data as qualified buses, and write-data bits 31:4 as unread inputs with their reason. The port buffers belong in the
placement stage. The rtl check will be repeated on a layout built from the RTL that it is compared with. The bench,
goals and record items wait for a bench that builds.

What was not checked
--------------------

Power, drop, gate-level simulation, coverage and mutants did not run, because each needs the bench. The DRC deck saw
40 of the die's 196 windows, and 31,066 markers fell in rules that stock blocks also break, which sign-off does not
judge. Paths through the register files rest on their typical-only view and are estimates.
