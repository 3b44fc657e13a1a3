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
======  ==========================  ================  =======  ========  ======  =========  =====  ==========

Each run has a short record: ``r01_trial_synthesis.rst``, ``r04_first_placement.rst``, ``r05_lane_routability.rst``,
``r06_lane_signoff.rst`` and ``r07_top_function.rst``. Runs r02 and r03 are described in ``r01_trial_synthesis.rst``.
