================================================================================
Hulusi-CFU design review
================================================================================

1 Findings
================================================================================

The plan was reviewed against the requirements by passes that had no part in
writing it, each working concrete cases through the plan. Every finding below
was shown with a failing case. The table gives the case, its severity, the fix
that the design now carries and the test or run that covers it. R1 to R12 come
from the first review, S1 to S5 from a second reading of the plan, and G1 to
G7 from the review of the changed power grid (plan, section 8). The
1.25 GHz grade has its own review in section 2, ECO 1 in section 3,
ECO 2 in section 4 and ECO 3 in section 5.

===== ======== ============================================ ============================================ ==========================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================================
R1    high     The tx register idled one cycle a flit, so   Slot reads are issued two cycles ahead into  Workload run: ``tx_cycles_per_flit``
               an outbound flit took 9 cycles and the       the outbound buffer, and flits run back to   8.000 and ``read_lines_per_8_cycles``
               repack buffer filled after about 1,500       back.                                        3.000.
               cycles.
R2    medium   With tags in a header, a line completing     Tags and credits move to a trailer in beat   Latency run (every qualifying line 5 or
               after a credit-only flit's header waited 12  7, and a completing line takes the flit's    6 cycles) and the workload's
               cycles behind empty slots.                   next free slot pair.                         ``read_latency_max``.
R3    high     A core reset alone cleared the beat count    ``rst_core_n`` resets the whole clk_core     Core-reset runs, with the bench's
               mid-flit, so every later flit was decoded    link, adapter and controllers included       adapter and controllers reset with the
               out of phase.                                (interface specification, section 6.1).      unit and a beat offered in the first
                                                                                                         cycle after release.
R4    high     Outbound beats were lost under               Output buffers are filled only into room     Backpressure run (random
               ``d2d_tx_ready`` backpressure, and write     known from registered occupancy, on the      ``d2d_tx_ready``, ``chN_wr_ready`` and
               ports had the same hazard.                   outbound port and every write port.          ``chN_cmd_ready``) with the scoreboard's
                                                                                                         data check.
R5    medium   After two writes the configuration toggle    The register block sends its whole           Register-reset and core-reset runs, which
               was back at 0, so a one-sided reset left     configuration after its own reset, and the   read back CREDIT_WAIT and check the
               the two domains on different settings.       core asks for a reload after its reset.      credit-only flit timing against it.
R6    medium   A synchronous reset never reached a clock-   Gated banks hold data without reset values;  Own four-state check (``make xcheck``)
               gated bank, so ``d2d_tx_valid`` was unknown  a bank that needs one has the reset in its   on the RTL and the synthesized netlist;
               after reset.                                 gate enable.                                 gate-level simulation in sign-off.
R7    medium   A controller holding ``chN_cmd_ready`` for   Per-channel command credits replace the      Command-hold run (queue 3 full behind a
               its write data filled its queue and stalled  shared request buffer, so the link never     held write, link at 8.00 cycles a flit);
               the decoder ahead of the data slots, and     stalls on a full queue.                      the message-level Murphi model's
               every channel stopped.                                                                    deadlock check.
R8    high     A 472 um trunk plus gate and buffer levels   The tree is rooted at the east pin, clock    Trial tree at placement: 334.9 ps (over
               gave about 365 ps of insertion against 350.  gates are sized to their banks and the       the 320 ps trial target, run 002); tree
                                                            muxes are SLVT; a hand-built M6 trunk was    stage 310.6 ps and 328.4 ps after
                                                            tried and was slower (run 003).              routing (run 006, check-insertion).
R9    high     Late SRAM clock offsets added to a hold need SRAM clock pins take an early offset from a  check-offsets (every SRAM clock within
               at 3,744 SRAM inputs and took hold buffers   higher tap, and their hold buffers are       7.6 ps of -30 or -50 ps) and
               to 11.9% of cell area.                       budgeted.                                    check-hold-buffers (5.22%), run 006.
R10   medium   Port registers within the 80 ps skew budget  Port registers are balanced within 40 ps of  Tree report of run 006 (19.9 ps at SS,
               could sit 62 ps from their mean, beyond      their mean at SS and FF.                     22.6 ps at FF) and sign-off's clocks
               sign-off's 5% of the period.                                                              check.
R11   medium   Size was judged at synthesis, but port,      ``QUEUE_DEPTH`` is set on the count          First synthesis record (run 001):
               clock and hold buffers add about 16,000      projected to placement.                      projection about 70,200 at depth 6,
               cells after it.                                                                           over the 48,000 target; placed count
                                                                                                         69,632 (run 002) and 68,551 for the
                                                                                                         frozen RTL (run 006).
R12   medium   Only M6 runs along the strip over the        Each return lane is an AND-OR chain that     Global-route congestion map of the
               macros, and one return bus per channel       every tile merges into, using M6 over the    placement runs: no overflow against
               needed about 1,536 wires at the centre.      macros and M4 and M6 in the centre band.     physical tracks (runs 002 to 006).
S1    high     A repack slot freed after its second read    Each slot pair's tag is copied into a        Repack-full run: ``d2d_tx_ready`` held
               was reused before the trailer left, so the   register when the pair is assigned, and the  low until all 64 line slots are taken,
               trailer carried the new line's tag.          trailer is built from those registers.       then every tag checked.
S2    high     A stalled controller filled the shared       Per-channel command credits equal to the     Command-hold run; malformed run's credit
               request buffer, and the admission rule       queue depth, returned in the trailer, so     cases; message-level Murphi model.
               then blocked commands and writes for idle    every accepted request has room in its own
               channels.                                    queue.
S3    medium   A registered lane grant moved every later    The line is marked complete at the grant of  Latency run (exact 5 or 6 cycles on
               step of the read path by one cycle, so the   its last beat, row 2L is read while the      every qualifying line).
               6-cycle budget failed.                       last beat is written to row 2L+1, and row
                                                            2L+1 is read one cycle later.
S4    medium   Round-robin lane arbitration could hold a    Each lane grants the highest beat number     Latency run; no test measures the worst
               nearly complete line behind 11 new lines     first, with round-robin among equals.        wait under contention, since the
               for 16 cycles.                                                                            specification's latency rule is for
                                                                                                         uncontended lines.
S5    medium   A two-entry outbound buffer fed only from    The outbound buffer has four entries and     Workload run (``tx_cycles_per_flit``
               registered occupancy gave two beats every    counts reads in flight; three entries were   8.000) and backpressure run.
               three cycles.                                shown to give only three beats in four.
G1    high     Every V7 under a horizontal M8 strap is      None in the grid. Sign-off's DRC passes      Sign-off DRC of run 007 (7,650 such
               marked by V7.M8.AUX.2, since the deck        this class as one that stock blocks show,    markers, check passed) and of run 011
               checks V7 against vertical M8 edges only.    as it did with the old grid.                 (check passed).
G2    high     Every cut under a 0.544 um M7 strap is       None in the grid, for the same reason as     Sign-off DRC of run 007 (5,584 such
               marked by V6.M7.AUX.2, which wants the cut   G1.                                          markers, check passed) and of run 011
               as wide as the M7 strap.                                                                  (check passed).
G3    medium   The drop estimate took each bump's share     The estimate is kept as a first check and    Sign-off IR analysis of run 011: 18.2 mV
               as a disc fed over the whole pad; a grid     the grid is judged by sign-off's analysis,   on VDD and 17.1 mV on VSS at the repack
               solve with the repack column at four times   which includes the column; the plan,         macros (limit 21 mV).
               the density gives 16 to 20 mV there.         section 8.3, splits the drop by layer.
G4    medium   The 3% holds only for the assumed bump       The integration notes fix the centred        Integration notes, section 1.1; the IR
               alignment; a grid 15 um lower loses margin   alignment as a requirement on the die,       trial of run 009 with the grid moved
               and one row off the block fails.             within 2 um.                                 27.5 um along the strip (2.61%, 2.48%).
G5    low      The text gave four cuts for V2 to V4 where   Text corrected; the table's figures stand.   Plan, sections 8.1 and 8.3.
               the table used two, and the V8 pitch as a
               deck requirement.
G6    low      The M7 blockage left out the wider spacing   Figures corrected to 13% of the M7 tracks.   Plan, section 8.1; global route of run
               next to wide metal.                                                                       009.
G7    low      About 13% of the M7 pins at the north and    None: the straps end at the core edge and    Detailed routing of run 009, with no
               south edges face an M7 strap, twice as       the router jogs those pins on M6.            violation.
               many as with the old pitch.
===== ======== ============================================ ============================================ ==========================================

2 The 1.25 GHz grade
================================================================================

The grade (plan, section 13) and the make, CI and check changes that carry
it were reviewed in the same way, by a pass that had no part in them, with
the requirements, the plan and the repository as of run 014. Each finding
below was shown with a failing case. V1 to V6 answer the five questions put
to the review: the floorplan check against a larger netlist, the place of
the IR margin, CI time with a second configuration, the decoder loop as the
tightest class, and shared changes that could move the released grade.
V10 was found after release 1.1, by reasoning on the release digests, and
had no separate review pass.

===== ======== ============================================ ============================================ ==========================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================================
V1    medium   Once the outline was frozen, the floorplan   The check bounds the utilization in the      ``check-floorplan`` in CI for both
               check only printed the utilization: a copy   frozen outline at 57%, which leaves run      grades; a copy at 60.67% fails, one at
               of the grade's floorplan with every fifth    009's growth to routing below the            55.48% passes (run 015).
               cell doubled (55.48%), or at 95%, passed.    placement density of 62% (plan, section
               The old 0.5% window would have failed a      13.1).
               netlist that fits (53.7% at QUEUE_DEPTH 8).
V2    medium   With the repack column relieved, the worst   The column's grid was changed (M5 at 1.35    Sign-off IR of run 015: 15.4 and 15.3 mV
               drop moves to the row ends beside the        um, M7 at 5.4 um), and the row-end drop is   at the column, 20.1 mV VDD and 19.6 mV
               write-buffer halos, which the grade's        traced in the plan, section 8.3. Row-end     VSS at the row ends; the plan, sections
               change does not touch; 34 uA more on a       straps were tried and not adopted (router    8.3 and 13.4.
               4.86 um rail stub would use the margin.      markers, run 014), and a hard placement
                                                            blockage over the stubs stopped placement
                                                            on the row-end caps, so the margin there
                                                            stays at 0.9 mV.
V3    medium   ``make ci`` took 1,798 s with the grade's    The bench checks run beside synthesis and    ``make ci`` step times, run 017.
               steps in series (early runs 750 s and 521    placement, and the two grades' early runs
               s), at the 30-minute aim and over the        side by side.
               requirements' 20 minutes.
V4    medium   CI checked the grade's lock, design,         The grade's branch of CI also places the     ``make ci`` (``ci-grade``), run 017.
               netlist and early run only, so a grade-only  grade and runs its placed-design,
               grid setting that cut a repack macro off     floorplan and equivalence checks.
               VDD (the first form of candidate c in run
               014) would have landed.
V5    low      The decoder loop leaves 610 ps at 800 ps     Plan, section 13, corrected: the late clock  ``make path-classes GRADE=1250``; the
               and no stage can be added, as the plan       is limited by the paths the loop registers   bench's latency run.
               says; but the plan limited a late clock on   launch and would be a planned offset, and
               the loop registers by the D2D port window,   the budgets are 85 to 89 ps short.
               which binds the launch clock, and gave 89
               ps where the budget shrinks 85 ps.
V6    medium   ``check-released-def`` ran only in the       The release's netlist and placed DEF are     ``check-released-place`` in CI,
               1.125 GHz grade's ``make signoff``: a grade  digested too, and CI checks both on every    ``check-released-def`` in ``make
               setting put in ``settings.tcl`` by mistake   landing.                                     signoff``.
               would change the released layout and pass
               CI unseen.
V7    medium   The grade's offset tables in the plan were   ``make schedule GRADE=1250`` wrote them      ``check-schedule`` of the grade.
               empty and its layout run undefined, so       from run 015.
               ``check-schedule`` failed for the grade.
V8    low      M5 at 1.35 um over the repack macros gains   Kept: it takes the column itself from about  Sign-off IR of run 015.
               nothing at the grade's worst point (the row  17.4 to about 15.3 mV, which is what the
               ends) and takes 49 more M5 tracks there.     column's fourfold current density needs,
                                                            and the layout routed without a violation.
V9    low      A stage run by hand with ``GRADE=1250`` but  None in the flow: make sets both. The plan   .
               no ``CFU_DESIGN`` builds the grade's grid    names CFU_DESIGN as the one source of the
               and times it at 889 ps, silently.            period.
V10   medium   Only release 1.0 was digested: once release  ``runs/release_1.1.sha256`` holds the        ``check-released-place`` in CI's
               1.1 was out, a shared change that moved the  digests of the grade's release build (run    ``ci-grade``, ``check-released-def`` in
               1.25 GHz grade's netlist or layout would     017), and both grades run both digest        ``make signoff GRADE=1250``.
               have landed unseen, and its recorded         checks.
               figures would no longer hold.
===== ======== ============================================ ============================================ ==========================================

3 ECO 1: channel enable
================================================================================

The plan of ECO 1 (plan, section 14) was reviewed before the work by a pass
that read the requirements, the plan with the channel enable and the
released specification. Five findings were fixed in the plan before the work
started, and two more (E6, E7) below that cut. E8 to E14 were found during
the work itself, by the checks named with them, E15 in the first recorded
sign-off run, and E16 and E17 in a reading of which own checks had been
seen to fail and which rules of the specification no run exercised.

===== ======== ============================================ ============================================ ==========================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================================
E1    high     With channel 3 fused off and the core reset, The core's copy of the enables is 0 from a   Extra bench run ``enable_reset``: core
               ``ch3_rd_ready`` rose within three cycles,   core reset until the load, and every         reset in mid-traffic with a new enable
               while the load with the enables can come     ``chN_rd_ready`` stays 0 until then          set and a disabled controller driving
               360 to 400 clk_core cycles later; the dead   (specification, section 8.3).                random and unknown beats; no beat taken
               controller's random beats filled the repack                                               before the load. Faults
               buffer and went out with random tags.                                                     ``enable_copy_reset``,
                                                                                                         ``port_enable_reset``.
E2    high     A write to disabled channel 3 ahead of a     A disabled channel's credits are never       Extra bench runs ``disabled`` (writes to
               write to channel 5 in one header: the        taken, its requests pass the checks, and a   disabled channels between accepted writes
               dropped write claimed nothing, so channel    write claims its slots, which are then       of one flit, every line checked); the
               5's write took channel 3's data slots and    discarded; the claim logic is unchanged.     credit model's invariant that a write
               wrote the wrong line without an error.                                                    line holds only its own channel's data
                                                                                                         (plan, section 12.2).
E3    medium   Both resets asserted together with           The specification and the integration        Extra bench run ``power_on``, in both
               ``rst_core_n`` released first: the core      notes require ``rst_reg_n`` to be released   orders.
               took the register's reset value 0xFFF in     first and CHANNEL_ENABLE written before
               the register block's own load, with no       ``rst_core_n`` is released, and a core
               moment for firmware to write it.             released earlier to be reset again.
E4    high     A netlist synthesized from the patched RTL   The database takes on only the changed       Scan shift simulation and the chain check
               has plain flip-flops and ties ``scan_out``   cones (plan, section 14.2); every released   on each ECO layout; sign-off ``frozen``
               low; taking it into the routed database      flip-flop keeps its scan cell and chain      and ``equiv``.
               would drop every chain.                      connections.
E5    high     The core's copy of the enables sits 430 um   The decoder keeps local copies, and the      Decoder loop class on both ECO layouts
               from the decoder; an enable selected inside  drop comes after the decoded-slot register,  (run 019): +24.3 ps at 1.125 GHz, +18.6 ps
               the acceptance chain (44.8 ps to spare at    off the loop; only the credit take reads     at 1.25 GHz.
               800 ps) would miss by about 100 ps.          the local copy there.
E6    medium   Only chain 19 reaches the clk_reg            Flip-flops move from chain starts to chain   ``check-floorplan`` and ``scan-sim`` on
               flip-flops, so the new register's 24         ends until the 20 chains are within one;     each ECO layout: 20 chains of 810 or 811.
               flip-flops would take it past the others,    the spare flip-flops are listed by name as
               and spare scan flip-flops on no chain would  spares.
               fail the chain check.
E7    medium   The register run writes 0x2C and expects it  The released runs pass on the frozen RTL;    The bench of both RTL versions in CI
               unmapped, and expects ID 0x43465501 and      on the patched RTL they keep every check     (``signoff-ci`` and ``ci-eco``).
               CORE_STATUS bits 31:1 at 0.                  but those the ECO changes, which follow the
                                                            revision read from the ID register.
E8    high     A structural comparison of the two           Endpoints are compared by function (random   Sign-off ``equiv`` of each ECO layout
               synthesized netlists flagged 8,925           patterns, supports, and a SAT proof where    against the patched RTL resynthesized.
               endpoints for a change of two flip-flops,    the patterns cannot tell), run 019.
               since synthesis restructures unchanged
               logic.
E9    high     A database net equal to a patched net under  Reuse needs equal supports and a proof.      Equivalence of the final netlist (run
               random patterns but for a rare term was                                                   019) and sign-off ``equiv``.
               reused; equivalence failed at
               ``ch0_rd_ready``.
E10   medium   The chain edit walked back through a hold    The walk stops at a net with other loads.    Equivalence with registers paired by
               buffer that repair shared between a scan                                                  name (run 019).
               path and logic and moved its input, so 42
               functional points differed.
E11   medium   The coverage exclusion of revision 1 names   The exclusion moved to a file that only the  Sign-off ``coverage`` of both RTL
               a default arm that revision 2 no longer      released configurations include.             versions.
               has, so the ECO's coverage check failed on
               an exclusion that matches nothing.
E12   medium   The floorplan and scan check could not read  Route points are cut from nets, clock        ``check-floorplan`` passes on the released
               a routed DEF: route points read as           inverters are followed, and halos are        final DEF and on each ECO layout; a spare
               connections, a repair clock inverter broke   judged at the floorplan's macro places.      list that names a chained flip-flop fails
               chain 18, and two repack macros moved 19 nm                                               (``check-bad-inputs``).
               by the route stage put 266 taps in a halo.
E13   low      The spare flip-flops count as new clock      They are excepted by name with the new       Sign-off ``frozen`` on both ECO layouts.
               sinks in the frozen clock-tree check.        flip-flops, with the reason.
E14   medium   The 1.25 GHz grade's latest unoffset         Kept: the rise is coupling from signal       ``check-insertion`` on the ECO layout;
               flip-flops rose 1.6 ps to 348.8 ps of 350,   wires rerouted beside three unchanged trunk  ``clock-trace`` of both layouts (run
               with no new sink on their path.              wires; the ECO keeps the released tree, and  021, section 7).
                                                            the limit is met.
E15   medium   Seven fault commands read the 1.125 GHz      The commands name the 1.125 GHz grade, whose Sign-off ``faults`` of the 1.25 GHz ECO,
               grade's bench log, but a sign-off started    log they read; the RTL is the same for both  17 of 17 under ``GRADE=1250`` (run 020)
               by make for the 1.25 GHz grade passes        grades.
               ``GRADE=1250`` down to them, so the log lay                                               and in the grade's release run (run 021).
               elsewhere and all seven failed.
E16   low      The ECO netlist stage's own check of         ``check-eco-connection`` runs that section   ``make ECO=1 check-bad-inputs``: two
               drivers and open inputs had passed on both   of the stage script on the saved database    faults found on each grade's damaged
               grades but had never been seen to fail.      and on a copy with an open spare input and   database (run 021).
                                                            a second driver on a tie net.
E17   medium   No run wrote CHANNEL_ENABLE between the core The ``enable_window`` run sweeps the write   ``eco-bench`` and ``eco-bench-netlist`` on
               reset's release and ``d2d_rx_ready``, where  across the window over 16 core resets and    both grades, 9 runs (run 021); the run
               the specification allows either value, and   judges the ports once CORE_STATUS shows the  fails on a CORE_STATUS that reports the
               the bench flagged any such write as an       value taken.                                 register in place of the core's copy.
               error.
===== ======== ============================================ ============================================ ==========================================

4 ECO 2: fail-safe channel enable
================================================================================

The plan of ECO 2 (plan, section 15) was reviewed before the work by a pass
that read the requirements and the plan with the fail-safe channel enable.
F1 to F4 come from that design review of the ECO 2 plan and were fixed in
the plan before the work started. The spare cells near the register block,
hold on the new clk_reg paths and the clock margins of the 1.25 GHz grade
were worked through in the same review and found sound. F5 was found in the
mutant check of ECO 1's release run, F6 to F8 in the work itself, and F9
in the fault check of ECO 1's release run after release 1.3 (run 025).

===== ======== ============================================ ============================================ ==========================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================================
F1    high     Layouts are not kept, so the start is a      Release 1.2's netlists, final DEFs and GDS   ``make ECO=1 check-eco-release`` ahead of
               rebuild. A router of another version that    layers of both grades are held to digests    the ECO stages and ``make ECO=2
               legalizes one spare cell a site away gives   from the release runs' outputs (run 021).    check-mask-layers``, each run on a bad
               two rebuilds that agree, digests taken from  The ECO starts only from a rebuild that      input on which it must fail (for the
               them and a base-layer check that passes,     matches them, and the 1.2-to-1.3 layer       comparison, a GDS with one cell moved).
               while the 1.3 vias miss the 1.2 wafers'      comparison fails if a base layer differs.
               cells.
F2    medium   Applying ECO 2's patch to ECO 1's RTL copy   ``ECO=2`` makes its own copy in              ``make signoff ECO=1`` after an ``ECO=2``
               puts revision 3 where release 1.2's          ``build/eco2_src/`` and applies both         build in the same checkout, still
               synthesis and equivalence read it, so 1.2    patches there. ECO 1's copy holds ECO 1's    matching release 1.2's digests, and
               resynthesizes with reset value 0 and ID 3,   patch only.                                  ``make ECO=1 check-eco-release`` in each
               or its equivalence fails on 24 reset values.                                              ECO 2 release run (run 025).
F3    medium   Every data and valid input is captured in a  The check is worded as ECO 1's: each         Power-on run with no write, on the RTL and
               flip-flop before any logic, so with every    disabled read port's input capture           in four states on the final netlist
               controller's inputs unknown the disabled     flip-flops may hold unknowns, and nothing    (``make ECO=2 xcheck``).
               read ports' capture flip-flops load unknowns beyond them may.
               at the first edge, and a check that no
               unknown reaches any register fails on a
               correct design.
F4    low      With 0x7FF loaded and a register reset alone The core enables a channel only if its bit   Register-reset-alone runs with and without
               in mid-traffic, the core keeps 0x7FF as      was written after the last register reset    a new write before the next core reset.
               revision 2 requires, so an assertion of "no  that came before the core's last reset
               channel is enabled unless written since the  (specification, section 9.1).
               last register reset" fires on the correct
               design.
F5    low      The mutant check of ECO 1's release run      The main bench's ``registers`` run writes    ECO 1's mutant check, which must catch
               caught 29 of 30. Mutant 9, with              CHANNEL_ENABLE on revision 2 and later and   mutant 9; ECO 2's release runs caught 30
               ``local_done && access_write`` of            checks its effect.                           of 30 with the main bench alone (run
               ``channel_enable_write`` stuck at 0, lived,                                               025).
               because extra benches do not count at a
               release and no run of the main bench wrote
               CHANNEL_ENABLE.
F6    medium   The configuration word's enables reach the   ``failsafe_load_race`` resets the register   The fault of that reset value, caught by
               core from their reset value only when a      block 0 to 60 ns after the core release, 12  that run alone (run 024).
               register reset meets the core's first load,  times, so the core loads the reset value.
               so a wrong reset value there was caught by
               no run.
F7    medium   The bench's model released a register reset  The model takes the reset before it          ``failsafe_load_race`` in the sign-off
               at the falling clk_reg edge before looking   releases it, one edge later.                 command's simulator (run 024).
               at it, so a reset of one register cycle
               went unseen and the model kept the written
               CREDIT_WAIT.
F8    low      The router removes the whole released wire   None in a metal-only change; the changed     ``make ECO=2 check-mask-layers`` lists
               of a net whose pins change and reshapes      masks (M1 to M7, M1 to M6 at 1.25 GHz) are   them, and sign-off's ``frozen`` holds
               wires of nearby nets, so masks above M4      given in the integration notes, and timing   M8, M9, V7 and V8 (run 023).
               change and 20 (17) nets are rerouted for 14  and the clock figures were read again.
               changed.
F9    medium   The bench takes the revision from the ID,    The ``reg_reset`` run of the main bench      ECO 1's fault ``id_revision``, caught by
               so ECO 1's RTL with an ID of revision 3      reads CHANNEL_ENABLE after the register      that run (run 025, section 6).
               passed the main bench as revision 3: no      reset, against the reset value of the
               main-bench run read CHANNEL_ENABLE's reset   revision that the ID names.
               value, and the fault lived in ECO 1's
               release run at 1.25 GHz.
===== ======== ============================================ ============================================ ==========================================

5 ECO 3: reset-safe register handshakes
================================================================================

H1 and H2 were found after release 1.3 by sweeping short core resets over
the register block's crossings, and H3 by reading the crossing entries of
the sign-off configurations against them. ECO 3 (plan, section 16) fixes
all three.

===== ======== ============================================ ============================================ ==========================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==========================================
H1    high     A core reset of one to three clk_core        The register side answers the request        ``reset_near_load`` (fails on release
               cycles from about 5 cycles before            whenever it is high and the echo matches     1.3's RTL, passes with ECO 3) and the
               ``d2d_rx_ready`` rises to about 9 after      the toggle, with no edge detector.           fault ``reload_unanswered`` (run 026).
               it left ``d2d_rx_ready`` at 0 for good: the
               register side answered only a rising edge
               of the reload request, which a few
               nanoseconds of reset never lowered at a
               clk_reg edge.
H2    high     A short core reset in the last two clk_reg   The status handshake in clk_core has no      ``reset_in_read`` (fails on release
               cycles of a core-register read cleared the   core reset, so one word is taken for each    1.3's RTL, passes with ECO 3) and the
               acknowledge and the request's synchronizer,  request and held until the request falls.    faults ``void_ignored``,
               so the core took a second word from its      A flag set by the core reset, synchronized   ``void_not_set``, ``void_kept``,
               cleared counters while ``reg_rdata`` was     beside the acknowledge, makes a read         ``request_sync_core_reset`` and
               loaded, giving 0 or a mix of two words       return 0 for a reset before the              ``ack_core_reset`` (run 026).
               where the value before the reset is due.     acknowledge's first sample.
H3    medium   The crossing entries said only that the      ECO 3's configurations carry entries that    Sign-off's ``crossings`` check on the ECO
               reload request passes two flip-flops and     state what the handshakes rely on; the       3 layouts (run 027); the entries' claims
               that ``status_data`` is held until the       released ones stay with releases 1.0 to      by H1's and H2's runs.
               acknowledge loads it, neither of which held  1.3.
               under H1 and H2.
===== ======== ============================================ ============================================ ==========================================
