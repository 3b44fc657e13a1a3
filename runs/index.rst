===========
Run records
===========

The table below lists the runs that decided something, in order. Slack is at the SS corner with 5% OCV and the
constraints' uncertainty, in ps. Figures from the synthesis tool's own estimate are marked (est), and every figure
that includes the SRAMs rests on their abstract, typical-only models, so it is an estimate too. A dash means that the
stage did not report the figure.

======  ==========================  ================  =======  ========  ======  =========  =====  ==========
Run     What                        Stage reached     WNS      TNS       Hold    Overflow   DRC    Area um2
======  ==========================  ================  =======  ========  ======  =========  =====  ==========
r01     Lane trial synthesis        synthesis         +10      0         -       -          -      7,341 (est)
r02     Top synthesis, full RTL     synthesis         +8       0         -       -          -      12,632 (est)
r03     Top synthesis, reduced      synthesis         +17      0         -       -          -      9,759 (est)
r04     Lane and top placement      placement         -99      -1,180    -       0.098      -      11,485 die
r05     Lane at 0.53 free-core      global route      -        -         -       57% die    -      -
r06     Lane routed, sign-off 3     sign-off          +72.3    0         +7.0    0          0      18,718 die
r07     Top testbench and mutants   function          -        -         -       -          -      -
r08     Lane at 53%, routed         sign-off          +50.0    0         +9.7    0          0      16,989 die
r09     Top first layout            GDS               -84.8    -         +8.2    0          781    98,111 die
r10     Lane sign-off, whole        SIGNOFF PASS      +50.0    0         +9.7    0          0      16,989 die
r11     Top sign-off, flat checks   sign-off (FAIL)   -76.7    -1,891    +8.2    0          781    98,111 die
r12     RTL timing and copies       function          -        -         -       -          -      -
r13     Lane narrowed, sign-off     SIGNOFF PASS      +40.6    0         +7.9    0          0      16,955 die
r14     Top rework, sign-off        SIGNOFF PASS      +56.6    0         +9.2    0          0      98,218 die
r15     Verification, D5, mutants   function          -        -         -       -          -      -
r16     Grid fix, clean checkout    SIGNOFF PASS      +35.1    0         +8.0    0          0      98,218 die
r17     Release 1.0                 SIGNOFF PASS      +35.1    0         +8.0    0          0      98,218 die
r18     REPLAY_COUNT ECO trials     sign-off items    +9.0     0         +8.1    -          0      98,218 die
r19     Release 1.1, ECO'd top      SIGNOFF PASS      +25.2    0         +7.1    -          0      98,218 die
r20     1.25 GHz grade              SIGNOFF PASS      +42.6    0         +7.6    0          0      16,955 die
r21     Release 1.2, both grades    SIGNOFF PASS      +10.0    0         +6.8    0          0      98,218 die
r22     Low-power 1.25 GHz grade    SIGNOFF PASS      +3.1     0         +5.9    0          0      98,218 die
r23     Release 1.3, all releases   SIGNOFF PASS      +3.1     0         +5.9    0          0      98,218 die
r25     3 to 1 derivative           SIGNOFF PASS      +1.0     0         +7.2    0          0      98,233 die
r26     Release 1.4, all releases   SIGNOFF PASS      +1.0     0         +7.2    0          0      98,233 die
r27     Failed-line marks, 1.1-1.4  SIGNOFF PASS (3)  +4.4     0         +6.8    0          0      98,233 die
r28     Marks: 1.1 ECO, arrivals    SIGNOFF PASS (3)  +29.4    0         +8.1    -          0      98,218 die
r29     Release run, 1.1-1.4        SIGNOFF PASS (8)  +29.4    0         +8.1    -          0      98,218 die
======  ==========================  ================  =======  ========  ======  =========  =====  ==========

Each run has a short record: ``r01_trial_synthesis.rst``, ``r04_first_placement.rst``, ``r05_lane_routability.rst``,
``r06_lane_signoff.rst``, ``r07_top_function.rst``, ``r08_lane_at_target.rst``, ``r09_top_first_layout.rst``,
``r10_lane_signoff_pass.rst``, ``r11_top_signoff.rst``, ``r12_rtl_closure.rst``, ``r13_lane_narrowed.rst``,
``r14_top_rework.rst``, ``r15_verification.rst``, ``r16_clean_checkout.rst``, ``r17_release.rst``,
``r18_eco_trials.rst``, ``r19_release.rst``, ``r20_grade_closure.rst``, ``r21_release.rst``,
``r22_lowpower.rst``, ``r23_release.rst``, ``r25_derivative.rst``, ``r26_release.rst`` and
``r27_order_release.rst``, ``r28_marks_closure.rst`` and ``r29_release.rst``. Run r24, a
development build of the derivative, is described in ``r25_derivative.rst``. Runs r02
and r03 are described in
``r01_trial_synthesis.rst``. The overflow column counts edges over the real track capacity at global route, and
DRC counts the router's violations. From r16 on, slack and area are the top's, and the lane repeats run r13. The slack of r18 is the flow's own
at the last trial, and the ECO routes incrementally, so its runs have no overflow figure. Short excerpts of the
sign-off reports and of the project's checks are in ``excerpts/``, those of runs r19 to r21 in ``excerpts/r19/``,
``excerpts/r20/``, ``excerpts/r21/``, ``excerpts/r22/``, ``excerpts/r23/``, ``excerpts/r26/``, ``excerpts/r27/``,
``excerpts/r28/`` and ``excerpts/r29/``. The row of r20 gives the grade's lane at
0.800 ns, those of r21 and r22 the top of the grade and of its low-power revision, that of r23 the
revision's top in the release run, those of r25 and r26 the derivative's top, and that of r27 the derivative's top with the marks (three
tops signed off; release 1.1's had in fact ended too, with PASS, after the record was written), and that of
r28 release 1.1's ECO'd top with the marks (three tops signed off: 1.1, 1.2 and 1.3), and that of r29
release 1.1's ECO'd top in the release run of releases 1.1 to 1.4 (eight levels signed off); the other
levels are in their records.
