Mutant survivors on the RTL of c4cc5aa
=======================================

Sign-off's mutants check of run 21 (and of the clean-checkout CI runs since) catches 27 of 30
mutants and 18 of 20 control mutants, above the bars of 26 and 14. Five mutants survive. We read
each against the RTL and tried to write a bench case that fails on it. For three of them no bench
or model change can fail, because the mutation changes no pin in any state that the chip reaches.
None of this is a proof by sign-off, whose equivalence analysis does not finish on a design of this
size.

===== ====================================================== ==========================================
No.   Mutation (sign-off's text, shortened)                  Finding
===== ====================================================== ==========================================
22    ``u_bin_b0.u_gate_a`` enable stuck at 1                Power only. The macro model does nothing
                                                             on a clock edge while MEN is low, and the
                                                             specification asks only that MEN is high
                                                             on access cycles, not that the port clock
                                                             stops between them.
25    out_tx launch mux test input inverted                  Reaches only test mode, whose pin the bench
                                                             holds low in every run. Not analysed
                                                             further.
28    gain adder, level-3 generate term of bit 9 stuck at 0  Unreachable: changes the gain only for a
                                                             factor of 0, and the exponential unit
                                                             never gives less than 16384.
106   ``coinc_window`` shift select of entry 3 stuck at 1    Writes stale fields into an empty entry,
                                                             which no output reads. Not proved.
108   ``u_bist_bin_b1`` registered hold stuck at 0 on A_MEN  Redundant: ``bin_counter`` already holds
                                                             every functional MEN low during the hold,
                                                             and in the one cycle after it the BIST
                                                             controller is finishing, with no event,
                                                             trigger or pass in flight.
===== ====================================================== ==========================================

Mutant 28 first looked like a bench gap, since sign-off names the net ``generate_bits[1]``. In the
mutated netlist the stuck net feeds the level-3 term of bit 9 (``propagate_bits[3][9] &
generate_bits[3][1]``). That term can change product bit 26 only when the low 26 bits of the
product are 0 or 1. ``model/gain_adder_mutant.py`` tries every 16-bit factor against every SCALE
value that meets that condition, with ``model/booth_model.py`` forcing the term, and compares the
gain bits 31:14. It prints::

    factors whose gain changes: [0]
    smallest factor the exponential unit gives: 16384

and exits 0. With the exponential unit replaced by one that returns 0 it exits 1. A separate search
(not committed) over all 21,672 values that the dead-time pipeline's third factor takes, against
all 65,536 SCALE values, found no difference either, and a Verilator model of the mutated
multiplier matched the bit-level model on the pairs tried.

For mutants 22, 28 and 108 the mutation was applied by hand to a scratch copy of the RTL and the 12
bench runs were built with sign-off's Verilator command; all 12 pass on each copy, as expected for
mutations that change no pin. For mutant 108 a probe on that copy, counting cycles with a functional
MEN high while the collar's registered hold is set, fired 0 times across the 12 runs. That is a
check of the argument on the bench's traffic, not a formal proof. The bench may not look inside the
design (sign-off's bench rules), so mutants 22 and 108 cannot get an internal assertion either.

The same bench on the unchanged RTL passed 16 of 16 (``signoff run --only lock,design,bench``,
2 threads): 100.000 Mevents/s, 0 lost events, trigger latency 23 cycles (23, 22, 21 and 20 by output
phase).
