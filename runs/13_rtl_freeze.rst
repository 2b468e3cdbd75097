RTL freeze
==========

RTL freeze is declared at commit 5b5d19e, the last commit that touches ``rtl/`` or ``models/``. From here on an RTL
change needs a reason from a sign-off report, a review or a failing test, and that reason goes into its commit
message and into a runs record.

The freeze rests on these runs of that RTL:

=======================================  ==================================================================
Run                                      Result
=======================================  ==================================================================
Bench, twelve runs, in the bench check   12 of 12 pass on the RTL; latencies 4 and 4 cycles, throughput
                                         3,000, 2,000 and 1,000 per 1,000 cycles
Coverage                                 100% of lines and of branches (bar 90%), in "Sign-off open on mutants alone"
Gate simulation                          every run passes on the synthesized and the final netlist
Equivalence and rtl                      the final netlist equals the synthesized one and the RTL
Whole sign-off ("Sign-off from a clean   SIGNOFF OPEN, with mutants the only failing check
checkout")
=======================================  ==================================================================

Nothing that the reports show calls for another RTL change. The mutants check is short of its bar by one mutant.
Of the five survivors, four change no port: three hold a clock-gate enable open (a bank's read gate, a bank's write
gate and a thread slice's gate), and one makes thread 1 read its bank 0 as well when it re-reads an odd entry, a read
that nothing uses. The fifth is bit 22 of a clear counter, which needs about four million clears. None of these is a
reason to change the RTL: they want a better test or a proof, and they stay in ``signoff/pending``.

Coverage joins CI with the freeze, beside the bench and the mutants.
