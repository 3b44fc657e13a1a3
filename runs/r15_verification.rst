===================================================
r15: parked read, CRC32C rate and mutant closure
===================================================

Run r14 left three mutants of the top alive, and no run reached case D5 of the design review. This run adds
two testbench cases, a checker bound into the sequencer and a proof about the completion unit. The RTL is
that of run r14, unchanged.

Testbench changes
=================

The order run gained phase 0x904. A 40-line CRC32C and a COPY from source offset 1 to destination offset 33
use up a budget of read credits that the slice model grants, so the COPY's extra read of its last step is
parked and waits for a credit. The next COPY issues its first line without a read and meets a read-only page
at its second line, so its sequencer enters CLOSE mode behind the parked read. After 400 cycles the model
checks that no read has gone out and no walk has returned for at least 100 cycles, opens the credits and
checks that the parked line is read before the CLOSE-mode line.

The workload run gained phases 0xB04 and 0xB05, each a 64 KB CRC32C behind a 64 KB FILL, at source offsets
13 and 21. A CRC32C writes nothing, so the testbench counts its reads over 900 cycles after its first 100,
and the run fails below one read per cycle (specification, section 12). The line is printed without the
``FIGURE`` prefix, so the sign-off figures are unchanged.

The sign-off's function items ran on this state with ``--only lock,design,bench,coverage,mutants``. The
run ends ``SIGNOFF PARTIAL nce_top (not signed off): 5 passed``, which is the verdict of every partial run.
The twelve bench runs took 12.2 s of simulation together (``rtl_simulation_s`` 12.171), and the bench item
80 s with its build. Coverage is 100% of lines and 99.64% of branches.

Mutants
=======

The RTL is unchanged, and the three former survivors were drawn again. They fared as follows.

======  ==========================================================  ========  ==========================
No.     Change                                                      r14       r15
======  ==========================================================  ========  ==========================
17      ``fetch_age <= 2'd2`` loads ``2'd3`` (``nce_dq``)           survived  survived, listed as a miss
101     ``closing`` stuck at 1 as the load enable of ``fin_tag``,   survived  survived, proved equivalent
        ``fin_status`` and ``fin_op`` (``nce_cpl``)
103     ``u_lane3.u_seq.upcoming[1]`` (``prefetch``) stuck at 0 in  survived  caught by run workload
        ``want_upcoming`` (``lane_seq``)
======  ==========================================================  ========  ==========================

The sign-off counts 29 of 30 caught over all modules (96.7%) and 19 of 20 in control logic (95%), against
97% and 90% in run r14.

Mutant 103 holds ``upcoming.prefetch`` at 0 in lane 3, which removes the lane's early read of the next line's
first word. The CRC32C behind the FILL at offset 13 then falls below one read per cycle. Its run, repeated from
``mutants/runs/103.log.cmd``, ends as follows.

::

    cycle 23197: crc_lines_per_kcycle 972 over 900 cycles
    ERROR cycle 23197: crc_lines_per_kcycle 972 below the goal of 1000
    BENCH FAIL

The same command without the mutant prints 1000 for both phases and ends ``BENCH PASS``. A scratch case
with the same CRC32C and no FILL ahead of it read 1000 per 1,000 cycles with and without the mutant, so the
phase needs the FILL.

Mutant 17 makes the descriptor fetch one cycle longer. An idle engine then starts a descriptor one cycle
later, and the queue hands out at most one descriptor every five cycles instead of every four. The rest of
the top takes about six cycles per descriptor, so scratch streams of one- to eight-line FILL, COPY and
CRC32C descriptors ran within 2% of the design's rates (a one-line FILL at 167 lines per 1,000 cycles in
both). The specification bounds neither the start latency nor the descriptor rate, so no case written from
it can fail this mutant. It stays a listed miss until the specification gives a start latency.

Mutant 101 loads the record fields in every cycle instead of only when a descriptor closes. The fields reach
nothing but the record that is written when ``retire`` is 1, so the mutant changes an output only if a
closed record waits in ``fin_valid`` while 64 records are held. A record slot is claimed when a descriptor
pushes its facts, and no descriptor starts while 64 are claimed, so that cannot happen as long as the
completion unit closes no more descriptors than were pushed. That rests on the order of lines and tokens in
two 32-entry queues, and the sign-off's own proof stopped at its time limit without an answer.

The proof in ``formal/`` shows it for the sequencer, the line release and the completion unit together. Every
other input is free, as are the page unit, the CRC fold and the record memory's read data. ``scan_en`` is 0,
and each clock-gated register is taken as an enable register. The harness numbers every line and token by its
descriptor, counted in pushes of descriptor facts, and 20 invariants tie these numbers, the sequencer's mode
and the completion unit's counts together. The target, that the mutant's fields equal the design's whenever a
record is written, and each invariant are one induction task, proved from the others one cycle earlier. The two
invariants over whole queues are proved one entry at a time, because as a whole each had not finished after
nine minutes, and one entry takes seconds. ``make check-fields`` runs the 83 tasks and three covers that reach
a written record under the tasks' assumptions, four at a time, in 7 min 32 s. ``make check-fields-bad`` runs
the mutant that never loads the fields, which fails at step 6 of a trace from reset.

Case D5
=======

``make check-d5`` runs the order case on the RTL with a checker bound into ``nce_dq_seq``, outside the
sign-off bench. It counts cycles with ``act_valid``, ``mode == CLOSE`` and ``parked_valid``, and fails on any
own read while the parked read waits. ``make check-d5-bad`` runs the ops case, which never reaches the state,
and must fail.

::

    parked_close_read_order 6162670af2 at 11297, 6162670af6 at 11298
    parked_close_cycles_behind 274
    parked_close_entries 1
    parked_close_close_reads_after_wait 1
    parked_close_violations 0

The parked line was read one cycle before the CLOSE-mode line. In a scratch copy of the sequencer whose
CLOSE-mode read did not wait for the parked one, the checker's assertion fired and the testbench hung.

Not run
=======

The new cases ran on the RTL only. Gate-level simulation and the layout items of the sign-off were not run,
because no RTL changed, so the new phases have not run on the netlists. The proof holds for functional mode
only. The verdict lines of this run are in ``runs/excerpts/verification_r15.txt``.
