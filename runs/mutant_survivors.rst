Mutant survivors
================

Release 1.4's RTL
-----------------

On the RTL of ``3e161ef`` (the window's 13 entries, the three mends and the directed tests),
``signoff run --only lock,design,bench,mutants -j 3`` catches 27 of 30 mutants and 19 of 20
control mutants, above the bars of 26 and 14, in 314 s. The bench as it stood before the directed
tests gave the same (276 s). Four mutants survive:

===== ====================================================== ==========================================
No.   Mutation (sign-off's text, shortened)                  Finding
===== ====================================================== ==========================================
22    ``u_bin_b0.u_gate_a`` enable stuck at 1                Power only, as below.
25    out_tx launch mux test input inverted                  Proved (below, ``make mutant-proofs``).
30    gain adder, ``generate_bits[1]`` stuck at 0            Mutant 28 below, the same net:
                                                             ``model/gain_adder_mutant.py`` still
                                                             prints ``factors whose gain changes:
                                                             [0]`` and exits 0.
103   ``coinc_window`` position write of an entry stuck at   An extra write reloads an empty place or a
      1 (any entry)                                          valid entry with its own fields: proved.
===== ====================================================== ==========================================

The proof of mutant 103 (``formal/coinc_window_position_miter.sv``) lets ``position_rewrite`` open
the position write of any entry in any cycle, which covers the stuck enable wherever it sits, and
asserts that the copies differ only in the position fields, near bits and expiry bits of places
that hold no entry. Both clocks of the window come from one clock through latch-based gates, as in
the chip. The bad input, entry 0's position never written, fails. ``make mutant-proofs`` on
``215faee``::

    coinc_window_position: PASS, expected PASS: ok
    coinc_window_position (bad input): FAIL, expected FAIL: ok
    out_tx_launch: PASS, expected PASS: ok
    out_tx_launch (bad input): FAIL, expected FAIL: ok
    out_tx_launch (bad input 2): FAIL, expected FAIL: ok
    mutant proofs: 5 of 5 as expected

Sign-off still counts all four as survivors. Mutant 106 of release 1.2 (the energy write of entry
3) is not among the survivors on this RTL, and its proof is no longer run.

Release 1.2's RTL (c4cc5aa)
---------------------------

Sign-off's mutants check of run 21 (and of the clean-checkout CI runs since) catches 27 of 30
mutants and 18 of 20 control mutants, above the bars of 26 and 14. Five mutants survive. We read
each against the RTL and tried to write a bench case that fails on it. For all five no bench or
model change can fail, because the mutation changes no pin in any state that the chip reaches
under the specification. Two of them (25 and 106) have a proof of their own, ``make
mutant-proofs``; the other three rest on the readings below. None of this is a proof by sign-off,
whose equivalence analysis does not finish on a design of this size, so sign-off still counts the
five as survivors.

===== ====================================================== ==========================================
No.   Mutation (sign-off's text, shortened)                  Finding
===== ====================================================== ==========================================
22    ``u_bin_b0.u_gate_a`` enable stuck at 1                Power only. The macro model does nothing
                                                             on a clock edge while MEN is low, and the
                                                             specification asks only that MEN is high
                                                             on access cycles, not that the port clock
                                                             stops between them.
25    out_tx launch mux test input inverted                  No output changes while ``test_mode`` is
                                                             static with ``rst_n`` high, as the pin
                                                             table specifies: proved (below).
28    gain adder, level-3 generate term of bit 9 stuck at 0  Unreachable: changes the gain only for a
                                                             factor of 0, and the exponential unit
                                                             never gives less than 16384.
106   ``coinc_window`` shift select of entry 3 stuck at 1    Writes stale energy into an empty place,
      (in the energy write enable)                           which no output reads: proved (below).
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

Proofs of mutants 25 and 106
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/mutant_proofs.py`` copies the unit's RTL with the mutation applied (a text replacement
that must match exactly once, so that an RTL edit cannot skip it silently), and runs SymbiYosys on a
miter in ``formal/`` that holds the unit and its mutated copy on the same inputs. Every clock moves
freely (``multiclock on``), both copies start from zeros as in sign-off's own mutant analysis, and
the miter asserts that every output is equal in every step. The proof is k-induction with Yices at
depth 4. Each miter adds the reason as induction strengthening:

- Mutant 106 (``formal/coinc_window_energy_miter.sv``): the copies hold the same valid bits,
  positions, times, flags, incoming event and hit registers; their energies differ only in places
  whose valid bit is low; and the valid places form a prefix from entry 0. Every select that reads
  an energy (merge, takeover, expiry and the forced leave of entry 0) needs a valid place, and every
  place becomes valid through a cycle that writes its energy in both copies.
- Mutant 25 (``formal/out_tx_launch_miter.sv``), with ``test_mode`` assumed to change only in a
  step in which ``rst_n`` is low (the specification's pin table: static while ``rst_n`` is high).
  A latch that is open while ``rst_n`` is low holds the value, since read_slang leaves a
  ``(* gclk *)`` step clock undriven and ties it to 0; the earlier miter used such a clock, so its
  assumption held ``test_mode`` at 0 whenever ``rst_n`` was high and the proof never reached test
  mode. In functional mode the copies hold the same state except the two launch flops, whose XOR
  (the lane) is equal. In test mode the copies launch the two halves of a word on opposite core
  clock edges, so the lanes differ, but ``out_data`` then carries ``scan_out`` and ``out_frame``
  is ``word_framed`` in either half. The lane's equality is therefore asserted in functional mode
  only.

Each proof then runs as a bounded check with only the output assertion on a bad input, which must
fail on that assertion: for mutant 106 the energy of entry 0 never written (fails at step 4), for
mutant 25 the same mutant with ``test_mode`` free to change while the chip runs (fails at step 4,
the lane differs for up to half a core cycle after the mode changes), and the test clock stuck at
0 (fails at step 5, ``out_frame`` 1 in one copy and 0 in the other). The second bad input can only
show in test mode with ``rst_n`` high: on the earlier ``gclk`` miter the same bounded run to depth
12 passed. The script fails on any other result: an error, an undecided proof, a failure on
another assertion or a time-out of 900 seconds.

``python3 scripts/mutant_proofs.py`` (what ``make mutant-proofs`` runs) on the files of commit
``5aabfa3``, 31 seconds::

    coinc_window_energy: PASS, expected PASS: ok
    coinc_window_energy (bad input): FAIL, expected FAIL: ok
    out_tx_launch: PASS, expected PASS: ok
    out_tx_launch (bad input): FAIL, expected FAIL: ok
    out_tx_launch (bad input 2): FAIL, expected FAIL: ok
    mutant proofs: 5 of 5 as expected

What the proofs do not cover: mutant 25 is visible for up to half a core cycle when ``test_mode``
changes while ``rst_n`` is high, which the specification does not allow; the proofs read the RTL
with a behavioural stand-in for the library's multiplexer cell (``formal/mux2_stand_in.sv``), not
the netlist; and a time-out during an earlier attempt with ``abc pdr`` and no strengthening (30
minutes undecided for mutant 106) is why the reasons are written as assertions.
