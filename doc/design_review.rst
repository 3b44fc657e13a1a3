===========================
Ascona-NCE design review
===========================

The architecture plan was reviewed against the requirements before design work (rows R1 to R8), the later
changes of the lane reservation, the fence and the completion rule were reviewed the same way (A1 to A3), and
the changed plan was reviewed again after the second round of RTL (C1 to C8). Rows D1 to D5 were found in the
RTL by reading it against the specification, by the testbench and by throughput measurements. The register
REPLAY_COUNT, added after the RTL freeze (specification, section 16), was reviewed before its patch was made.
Rows F1 to F5 give the hazards of the change worked through then, row F6 one that the first trial of the ECO
showed, and rows E1 to E4 the findings on its change request. Rows G1 to G5 are the findings on the request
for the 1.25 GHz grade, reviewed before it was built. The low-power revision of the grade (specification,
section 4) changes the architecture, so it was reviewed before layout: rows H1 to H5 are the findings on its
request, and rows L1 to L7 the hazards of gated macro clocks worked through for it. The 3 to 1 derivative
(specification, section 17) changes the floorplan, so it was reviewed before layout as well: rows J1 to J5 are
the findings on its request, and rows M1 and M2 the hazards met while laying it out. Rows N1 and N2 are
faults of the line release found in the RTL of releases 1.1 to 1.4 after their release, and row N3 the
hazard met while carrying the mend into the routed top of release 1.1 (specification, section 16). Each
finding below was shown with a concrete failing case and fixed in the plan, the specification, the RTL patch
or the settings of the ECO's sign-off. Severity is high where the engine would give a wrong result or miss a
target, and medium where a stated capacity or figure would not hold. The counterexamples of the protocol
models are listed in the specification, section 6.5.

==== ============================================================= ======== ======================================================= ====================================
No.  Failing case                                                  Severity Fix                                                     Covered by
==== ============================================================= ======== ======================================================= ====================================
R1   A line is re-read while its first read is outstanding. With   high     Reads return in request order, a request FIFO holds     Run replay: report in the cycle of
     out-of-order returns and the entry index as the tag, the               the entry and epoch of each read, and a response whose  the read request and again before
     stale response lands in the slot of the next line with that            epoch is no longer current is discarded                 the data
     tag
R2   Engine reset alone in mid-traffic loses the credits the       high     The slice and walker reset their engine-facing ends     Run reset: reset held 4 cycles with
     engine held and takes late read and walk responses as                  with the engine, drop outstanding reads and walks and   20 reads, 4 writes and a walk
     answers to new requests                                                return full credits after the release                   outstanding, then a COPY and a
                                                                                                                                    register access in the first cycle
R3   Folding the CRC seed into the first four data bytes fails     high     Lanes compute zero-state contributions and the          Run crc: offsets 0 to 63, lengths 1
     when the head line holds 1 to 3 valid bytes: "ab" gives                completion unit folds from the seed with a variable-    to 200
     0xE2A2D6C9 instead of 0xE2A22936                                       length advance
R4   A delta word that spans a line boundary is split between two  high     Delta buffers must be 4-byte aligned with a length      Run delta: carry and borrow across
     lanes and loses its carry (0x00FFFFFF becomes 0x01FFFFFF at            that is a multiple of 4, otherwise INVALID              bytes 63 and 64, offsets 1, 2, 3, 62
     destination offset 17)                                                                                                         expecting INVALID
R5   Out-of-order returns give one lane five lines in five cycles, high     Reads return in order. Reference reads of two-source    Assertions in the top's read
     and its last half misses the 5-cycle staging budget by 8               operations are issued after the next source read, and   distribution, active in every run
     cycles                                                                 the ordering check holds back a read that would bring   and in workload
                                                                            two halves to a lane bus with one waiting. A half
                                                                            waits one cycle at most
R6   A top routing band carries about 2,040 nets at the centre's   high     No band: the inner lane carries the outer lane's buses  First global route of the top with
     edge against 1,927 tracks, and a wide enough band makes the            on feedthroughs, slice pins sit over the centre, and    the lane abstracts, overflow at the
     strip 4.4 to 1                                                         only clock, reset and scan use the south spine          centre's edges and the channels
R7   Two-slot FILL and DELTA descriptors let the queue hold only   medium   Every descriptor fits one 128-bit slot (32-bit          Run queue: 128 FILL and 128 DELTA
     64 of them against the 128 required                                    pattern or seed, in-place delta)                        descriptors behind a stalled
                                                                                                                                    completion port
R8   After a write-credit stall the destination backlog never      medium   No line command goes to a lane whose destination SRAM   Run stall: sustained COPY with an
     drains at one line per cycle, and the 6-cycle result latency           holds results until it has drained                      8-cycle write-credit stall, backlog
     no longer holds                                                                                                                and result latency logged
A1   A long FILL with write credits withheld for 200 cycles        high     A writing line command goes to a lane only while fewer  Run stall: FILL of 64 KB with write
     overflows the 32-line destination SRAM and loses results               than 32 of its writing lines are outstanding            credits withheld for 200 cycles
A2   A fenced FILL overtakes an earlier COPY's write to the same   high     A fenced descriptor issues nothing until every earlier  Run order: COPY then fenced FILL on
     line, so the COPY's data survives                                      descriptor has completed                                one destination line
A3   A completion record is posted while the descriptor's writes   high     The record is written when the last line is folded and  Run order with write credits
     are still unordered, so software can read old data                     posted on ``cpl_`` only after every write of the        delayed, record checked against the
                                                                            descriptor is ordered (credit returned)                 credit count
C1   A lone one-line COMPARE, or one followed by a fenced FILL,    high     Not present in the RTL: a held reference read is        Run order: lone COMPARE, DELTA_ENC
     waits for the reference read, which is issued only after a             released once every outstanding response has returned   and DELTA_DEC of 4 to 100 bytes,
     next source read that never comes                                                                                              alone and before a fenced FILL
C2   A COPY from A to A + 64 with a read credit withheld reads     high     A COPY, DELTA_ENC or DELTA_DEC whose written and read   Runs ops (16 shifts, touching and
     source line 1 after line 0 has overwritten it, so the result           ranges overlap completes with INVALID and makes no      overlapping) and random
     depends on slice timing                                                access
C3   A lane 80 um high holds about 970 inner-edge pin slots        high     The lane is sized with the SRAMs counted, as the plan's Runs r05 and r06; the floorplan
     against 1,400 pins, and 53% counted with the SRAMs gives 71%           sizing does; it is 117 um high with 18 um SRAM channels check; the 53% figure is listed as
                                                                                                                                    open
C4   Four beat credits give 0.89 lines per cycle if the result     medium   None needed: the credit loop is 8 cycles, with credits  Run workload: 1000 lines per 1,000
     path takes all 6 cycles of its budget                                  usable at d + 5 and d + 6 and needed at d + 8           cycles
C5   The lane budgets add up to the period less uncertainty, so    medium   The feedthrough gets 0.24 ns and the lane's own inputs  Flat timing check across both levels
     flat clock skew and OCV between the centre and the outer lane          0.53 ns, which keeps 0.12 ns of each outer-lane cycle
     fail paths that meet every budget
C6   With cpl_ready low, a 65th one-line CRC32C descriptor         medium   A record slot is claimed before a descriptor's first    Run queue: 65 one-line CRC32C and 65
     produces a record with no free slot                                    line, and no descriptor starts with 64 claimed          COMPARE descriptors with cpl_ready
                                                                                                                                    low
C7   The source and reference SRAMs stage 16 lines per lane, not   low      Capacity restated: 16 slots of up to three halves;      Run workload
     32                                                                     about 9 are needed at one line per cycle
C8   If the slice granted other than 16 write credits, records and low      The count is an interface parameter, exactly 16         Slice-model check in every run
     fences would hang or post early
D1   A report at t + 4 that takes an entry past REPLAY_LIMIT stops high     The failing entry still ripens and is discarded in its  Run replay: limits 0, 1 and 3
     release for good, and the record never comes                           turn                                                    reached by a report at t + 4
D2   ptw_rsp_ready can be 1 in the cycle the logic behind it       medium   Port handshake registers clear from the first reset     Run reset: resets of 1 to 3 cycles
     enters reset                                                           stage                                                   with valids held
D3   After a one-cycle reset pulse a lane still shows a result     high     The top's lane-result counters leave reset with the     Run reset: one-cycle pulses at six
     beat from before the reset while the top counts beats, and             lanes, one cycle after the rest of the top              points of DELTA_ENC and COPY streams
     later lines pair the wrong halves
D4   Copies at different line offsets fell to 881 to 972 lines per high     Four translations per operand, and the extra read of a  Run workload: two measured phases of
     1,000 cycles                                                           copy's last step parked while the next descriptor       such copies, each failing below 1,000
                                                                            starts (run r12)
D5   A descriptor that ends in CLOSE mode while a parked read is   medium   The CLOSE-mode read waits until the parked read has     Run order, phase 0x904: read credits
     still waiting could reach the slice ahead of it                        gone out (no RTL change)                                are held back until the next COPY
                                                                                                                                    has met a write fault in CLOSE mode.
                                                                                                                                    A checker bound into the sequencer
                                                                                                                                    counts 274 cycles in the state, and
                                                                                                                                    the parked line is read one cycle
                                                                                                                                    before the CLOSE-mode line (r15)
F1   A re-read at the ``srd_`` pins in the cycle in which a        high     The clear loads that cycle's strobe, so the count is 1  Run replay, phase replay_count: a
     clearing write of REPLAY_COUNT takes effect is lost if the             (interface specification, section 9)                    re-read forced into the cycle of the
     clear wins, and is added to the old count if the increment                                                                     clear
     wins
F2   After a one-cycle reset pulse, a strobe flip-flop without     high     The strobe flip-flop and the counter both take the      Run replay, phase count_reset: reset
     reset carries a re-read chosen in the reset cycle, which               top's synchronous reset                                 in mid-count, an access held from
     never reaches the pins, into the cleared count, and a read                                                                     the first cycle after reset
     returns 1
F3   A read acknowledged in cycle a with a re-read at the pins in  medium   The cycle rule is given at the ports: a read returns    Run replay, phase replay_count: a
     cycle a - 1 returns one less than the re-reads seen at the             the re-reads at the pins up to cycle a - 2 (interface   read racing a re-read, checked by
     port by then, so a check that counts up to the acknowledge             specification, section 9)                               the cycle rule
     fails a correct count, and one that allows any lag passes a
     count one short
F4   Left out of the chains, the 33 new flip-flops go untested by  medium   They are stitched into a chain of their own clock net.  Clock check and scan shift on the
     scan. In a chain, scan shift leaves shifted data in the                After shift the count, like every register, is          ECO layout
     count, which a read would return as re-reads                           undefined until the engine is reset (interface
                                                                            specification, section 5)
F5   Counting ``replay_go`` directly hangs the counter's 32-bit    medium   The ordering check registers the condition into a       ECO sign-off; run replay, phase
     increment on the re-read issue condition, a wide cone that             strobe (``reread``) that is 1 in the cycle of the       replay_count: count against the
     already selects the request address, route and entry, and              request at the pins, and the counter takes only that    re-reads at the port
     lengthens a path of the routed top                                     flip-flop
F6   In a first trial of the ECO the new multiplexer input of      medium   The read data register is loaded under a term equal     ECO sign-off, equivalence and
     bits 31 to 0, placed behind the full-queue compare of                  to ``done && !we_q`` that leaves out the full-queue     slack; run replay
     ``done``, missed setup by 75 ps at placement                           compare, which only a DESC_HI write needs
E1   Goals on ``cells_added`` and ``nets_rerouted`` set from the   high     ``cells_moved`` is bound at 0. ``cells_added`` and      ECO sign-off, frozen item; run
     synthesis of the patched RTL fail, because copied gates get            ``nets_rerouted`` are recorded without a bound, with    record
     new names, and repair, hold and scan cells and the router's            plan against result in the run record
     moves of neighbouring wires add to both
E2   32 or more new clock pins on an existing leaf net slow that   medium   The new flip-flops take their RTL clock net through a   ECO sign-off, clocks and slew,
     leaf's clock edges past the slew limit, as one SRAM clock pin          copy of its nearest leaf driver, as the SRAM clock pins equivalence; clock check and scan
     did in release 1.0. On a gated net of the ordering check the           do in release 1.0, and are stitched into a chain of the shift on the ECO layout
     counter would be clocked only with that entry                          same clock net
E3   An except pattern for the new flip-flops under the clock tree medium   The clock tree is added to the kept kinds, and every    ECO sign-off, frozen item
     matches no change when the clock tree is not among the kept            except pattern must match a change
     kinds, and the frozen item fails
E4   With REPLAY_LIMIT = 1 and two hits the RTL makes one re-read, medium   Interface specification, sections 8 and 9, brought into Run replay, phase replay_limit01
     while the interface specification, section 9, ended the                line with section 6.3 of the specification. No RTL
     descriptor only after more than REPLAY_LIMIT re-reads. Two             change
     reports while a re-read waits give one re-read where the
     interface implied two. The counter makes the difference
     visible
G1   The 1.1 lane holds 8,377 um2 in its 15,844.5 um2 core         high     The grade's lane is held to at most 53.0% by the cell   Cell-mix check of the grade
     (52.87%), so 53% leaves about 20 um2 while the lane must gain          mix check (``--lane-utilization-max``). Synthesis at    (51.85%), and its failing input;
     48 ps. A check that holds 53% within 2.5 points passes 55.5%           0.800 ns with SLVT among the flavours keeps the         run r20, lane trials 1 to 3
                                                                            area, and HB delay cells for hold repair cut hold
                                                                            cells from 5.4 to 2.9% of cell area
G2   The locked testbench is the 1.0 bench. The bench that signs   high     The lock holds the bench's cases and the REPLAY_COUNT   ``signoff lock`` in CI; the grade
     off the grade is the copy patched by the REPLAY_COUNT patch,           patch. The grade changes no RTL, so no grade patch and  adds no test file
     which the lock does not see                                            no test file of its own stand
G3   Editing a shared SDC, synthesis setting or flow file for the  high     The grade has its own SDCs, settings folders and        The ECO's frozen item and the
     grade re-synthesizes 1.0, renames its cells and breaks the             sign-off configurations. The shared rules read their    record item of release 1.1 in
     ECO's except list (54 generated names) and frozen item                 files from variables whose defaults are 1.0's, so the   ``make signoff``
                                                                            stage stamps of 1.0 and 1.1 keep their content
G4   A rebuilt tree with more SLVT moves the mean port-register    medium   Each interface's mean arrival is held within 10 ps of   Clock-arrival check of the grade,
     arrival by up to about 50 ps, taken from the neighbours'               release 1.1's at SS and FF. The lane's tree takes an    and its failing input; run r20,
     share of the port budgets while the engine still signs off             SLVT root buffer, and a stage on the routed top makes   lane trials 3 to 5
                                                                            the top's root buffer RVT (run r20)
G5   CI took 18 min 22 s in run r19, and the grade's lane          low      CI places and proves the grade's lane alone and runs    CI time in the README
     placement, equivalence and two early runs leave no room                the early checks of release 1.1 on its synthesized
     near 20 minutes                                                        netlists
H1   A gate enable taken from a register needs the access one      medium   Each gate takes the macro's own enable (``ce_in``, or   Sign-off timing at SS and FF; the
     cycle early, which means two arbitrations in series within             ``ren_in`` and ``wen_in``), which the gate's latch      gating check; run r22 (enable slack
     0.800 ns behind the 0.530 ns input budget; a looser                    holds through the high phase. The enable check is       of the lane's gates 107.8 ps SS,
     registered enable clocks idle edges, and a late access moves           timed in func at SS and FF                              hold 124.0 ps FF)
     the lane's output cycles
H2   Sign-off's bench may not reach inside the design, its mutants high     The project's own gating check, bound into the three    ``make check-gates`` on RTL and
     item takes a gate stuck open as an idle RAM's pins only, and           wrappers, fails on a clock edge without an access, an   final netlists, its failing inputs
     a stopped macro holds its last word instead of all ones, so a          access without an edge and an output-register load at   in CI; mutants of the patch
     wrapper capturing a cycle late would pass the bench                    any edge but the one after a read                       (``eco/gate_mutants.txt``)
H3   Holding address and write data gives back at most about       medium   Not done. The breakdown shows that sign-off counts no   Power breakdown of run r21, run r22
     0.5 mW a lane, but needs a second 256-bit write-data register          power on the macros' address and data buses, and the    section 1; cell-mix check
     (74.6 um2), 41% of the 182.9 um2 left below 53.0%                      lane's gates add 16.8 um2 in all
H4   The reference SRAM is not idle outside delta phases, because  low      Idle shares are taken from the measured activity only   Power breakdown of run r21 (41.6%
     single-source lines alternate between the source and                   (source and reference 41.6%, destination 100%)          idle, source and reference)
     reference SRAMs, while the destination SRAM is hardly used
H5   Every window of a top needs about 34 DRC draws of 30 to 45    low      Windows of the clock gates, the ordering check and the  DRC draws with their own output
     minutes                                                                lanes' channels first, each seed recorded               folders, run r23
L1   The first access after reset, or after the engine's or a      high     The gate's latch takes the enable while the clock is    Gating check over every run,
     lane's reset alone, could find the latch holding a value from          low, so the first low phase after the enable falls      including run reset; four-state run
     before the reset and clock the macro once too often or miss            clears it. Every enable is a function of registers      on the revision's netlists
     the access                                                             that the reset clears
L2   A read's word must stay in the wrapper's output register      high     The output register loads at the edge after a read      Gating check (output-register
     while the macro's clock is off, and a late capture would               only, from its ungated clock; the check fails on a      loads), its late-capture input
     read the held word and pass                                            load at any other edge
L3   A register file can be written and read in one cycle; one     medium   Separate read and write gates, each opened by its own   Gating check counts each clock pin
     gate for both clocks would clock the idle port                         port's enable                                           apart
L4   Scan shift and capture with gated macro clocks: a gate        medium   The gates' test enables are tied off. The macros are    Scan-shift check through all 40
     opened by scan_en would clock every macro at random in shift           not in the chains, their clocks follow the enables in   chains, sign-off's shift mode; the
     and hide the macro pins from the timer's shift mode                    shift and capture, and the enables are timed at 10 ns   flat scan-enable check counts the
                                                                                                                                    tied gates
L5   A macro clock pin takes 25 fF. Behind the RTL's ICGx2 it saw  medium   The layout sizes each gate to ICGx5 at the pin and      Clock check (macro pins among the
     116 ps of slew and came 50 ps after the registers, the latest          hangs it on the nearest register leaf's input, so the   top's sinks), sign-off's hold and
     sinks of the top, and flat skew read 114.3 ps                          macro pins arrive with the registers as in release 1.2  clock items; run r22
L6   As sinks of the tree the gates took leaf buffers of their own high     The tree stage takes the gates off the tree and hangs   Lane sign-off latency; run r22
     and a sixth level, 25 ps more insertion in the lane, which             them on a leaf once the tree stands
     the top's port-register arrivals would carry
L7   The revision's top tree, built afresh, came out 11.3 ps early high     A stage on the routed top swaps the leaf buffers of     Clock-arrival check; run r22
     at SS on the slice inputs against release 1.1, so the grade's          the slice and coherence port registers to RVT, which
     root correction does not carry over                                    centres every interface within 5.4 ps
J1   Spare flip-flops left off the clock and the chains (about 40  high     Each spare flop is clocked from the clock net before    Scan, floorplan, clock and flat
     a lane and 80 or more in the top at 1%) fail the floorplan             the tree is built, so the tree hangs it on its nearest  timing checks on the derivative, run
     and scan checks as scan flops in no chain, the clock report            register leaf. Data, scan-in and scan-enable are tied   r26; ``check-scan-bad`` (a
     and flat timing as unclocked flops, and the insertion target           and the flops stay out of the chains. Only spare gates  functional flop off a chain fails)
     of every flop. A ``dont_touch`` spare flop stops the tree              are ``dont_touch``. The scan and floorplan checks
     builder                                                                exempt exactly the names ``spare_N_flop0`` and
                                                                            ``spare_N_flop1``
J2   Neither arrangement fits as first sized: four 95 x 178 um     high     Sizes derived with spine, channels, halos and 53.0%     Specification, section 17; floorplan
     lanes and the 8.64 um spine need 186.6 um of the 180.9 um              with the spares counted: lanes 97.254 x 172.26 um with  check (utilization, channels); run
     die, a 95 um lane is at 54.3%, the lane's 137.75 um SRAM row           their SRAMs in a column, top SRAMs in two rows, slice   r25
     does not fit a 97 um lane, and a 102 um centre holds neither           pins over the centre on M5 and M7 at one-track spacing
     the top SRAMs' 132.3 um row nor 1,173 slice pins at two-track
     spacing
J3   Two lanes stacked on each side break the lane chain: the      high     The lanes stay in one row, two on each side of the      Run r25; specification, section 17
     outer lane reaches the centre only through the inner lane's            centre. Spine height, SRAM column side and pin layers
     feedthrough, so its 668 bus nets turn back about 200 um                were judged at placement
     through a channel of 315 tracks
J4   An outline locked by area alone passes a 541.404 x 181.44 um  medium   Die width and height are goals of the top's limits      Sign-off goals item on the
     or a 727.65 x 135.0 um die, neither of which fits the slice            beside the area                                         derivative's top, run r26
J5   Release 1.1 signed off with a sorted walk alone gives a       medium   The patch walks sorted names, and a list of kept        ``make eco-repeat`` (hash seeds 1
     third patch, so ``make signoff`` and ``make handoff`` would            branches names every choice that must differ. Run       and 2, same patch) and ``eco-
     build a database that matches neither the delivered views              r19's four are in ``eco/replay_count_branches.txt``;    repeat-bad``; ECO frozen item, runs
     nor the integration notes                                              the patch with the failed-line marks keeps none         r26 and r27
M1   The ordering check's FIFO registers sit behind clock gates    high     A scripted clock stage on the routed top puts one       Top sign-off setup and clock items;
     while its pending registers are ungated. Their branches part           buffer after each of the 32 FIFO clock gates and        flat timing check; runs r25 and r26
     five levels above the registers, so the capture clock is 19            reroutes those nets
     ps early and OCV on the unshared branches adds about 23 ps,
     enough to fail setup on the paths into ``u_order``
M2   A DRC draw beside ``make -j2 signoff`` cost a top sign-off to medium   Draws run only after the release run, with their own    Run r26, DRC section
     memory in run r23                                                      output folders
N1   With REPLAY_LIMIT 0, a two-source descriptor whose deferred   high     One mark per lane slot, set by a failed entry and       Run replay (the case, 60 random
     reference reads let the source reads of lines 0 to 2 and the           cleared by its line's release, so no release waits      sets); check-order-release-bad;
     reference read of line 0 fail before the read that closes              (specification, section 6.3)                            line_release model, variant
     line 0 fills the four-slot table of failed lines, and every                                                                    line_table_full
     release from the in-flight table waits for a slot that only
     the release of line 0 can free
N2   An end marker's release clears the slot of lane 0's next      high     An end marker neither reads nor clears a mark           Run replay (12 lane positions, 24
     line. A COPY whose failed first read passed the COMPARE's                                                                      XLAT_FAULT pairs); check-order-
     last reference read loses its failure, and the stale line is                                                                   release-bad; variant
     written with status OK                                                                                                         line_marker_clears
N3   The netlist patch changed only the sinks whose new cones      high     A sink also changes when its routed cone reads a        ECO sign-off equiv, rtl and frozen
     read an added register, so the removed table and the release           removed register, removed registers leave their scan    items, run r27; ``make eco-repeat``
     condition without its hold were left as in release 1.0, and            chains, and a gate of two outputs is copied once
     a full adder was copied once for each output under one name
==== ============================================================= ======== ======================================================= ====================================
