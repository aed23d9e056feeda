..
   ------------------------------------------------------------------
   design_review.rst  Findings of the plan reviews and their cover
   ------------------------------------------------------------------

=========================
Thirsk-SIC design review
=========================

1 Scope
=======

The plan was reviewed before design work started, from the requirements
and the plan alone. Each finding below came with a failing case worked
through the plan. The plan was fixed as the table says, and
each fix is covered by a testbench run, a model test or a flow run. The
testbench runs are named by their plusargs (``+test=NAME``).

2 First review
==============

The findings of the first review are listed in the following table.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
R1     serious    A bin with no TX power still pulled the     Bins with P(b) at or below FLOOR are        Run ``cases``: case subband against the model
                  fit, and P(b) = 0 with a floor of 0         masked. The quotient is zero and e(b) is
                  divided by zero.                            forced to zero.
R2     serious    A core reset alone lost the record of the   The capture record returns the applied      Run ``cases``: case record, with a core
                  applied RF codes, so normalization          codes with capture-done, and                reset between APPLY and MEASURE
                  subtracted the wrong response.              normalization uses them.
R3     serious    No core reset status reached the sample     Both reset statuses are synchronized        Runs ``reset_smp``, ``reset_core`` and
                  side and no APB reset status reached the    crossings. Receivers realign while a
                  core, so a reset-flipped toggle was taken   status is asserted.
                  as a transfer.
R4     serious    A toggle flipped by a reset could arrive    Every qualified word carries a valid bit    Sweeps in the three reset runs, each
                  before the reset status.                    that is cleared on the same edge as the     outcome seen at least once; the crossing
                                                              toggle. No reset changes a word, its        benches (``make crossing-benches``), which
                                                              valid bit or its toggle while the           watch every word from its toggle to the
                                                              receiver can still take the word (design    receiver's take and skew the bits of the
                                                              specification, section 5.3).                acknowledge and update words, and fail
                                                                                                          the 1.3 RTL
R5     serious    The static drop failed with a checkerboard  A 50 um grid for each rail, eight bumps     Grid analysis at placement, then the
                  of bumps and point feeds.                   each, feed over the 16 um landings,         sign-off drop check
                                                              M8/M9 near maximum width.
R6     serious    The capture channels were too narrow for    Capture region 36 um wide with one shared   Floorplan check in CI, taps in the early
                  cells and their taps.                       19 um channel. Cell channels at least       sign-off run
                                                              14 um, narrower gaps blocked.
R7     moderate   A capture could start at the slot that      A capture waits for a slot with no update   Run ``collide``
                  applied new codes.                          pending and a settle count after the last
                                                              strobe. Updates wait while a capture runs.
R8     moderate   C(b) overflowed 32 bits in one snapshot     C and P scaled by 2^-5 for 16 snapshots     Run ``saturate``; case fullscale in
                  at full scale.                              at full scale, saturating, sticky flag.     ``make sim``
R9     moderate   The cell total was wrong and the schedule   Corrected totals, bank feed register with   First synthesis count and the lane count
                  served only two lanes.                      a tap selector for any lane count, goal     decision in the run records
                                                              restated for the chosen count.
R10    moderate   Clock gates blocked the synchronous reset,  The reset is ORed into each gate's          Run ``reset_all`` and ``make sim-random``;
                  and scan_en held at 1 hid shift paths.      enable. The flow's SDC leaves scan_en       shift-mode hold at sign-off
                                                              free.
R11    moderate   One buffer level gives only 20 to 30 ps of  Delay cells within the macro-pin share of   Hold report by cause at the first routed
                  macro clock advance at FF.                  the hold budget make up the rest.           run
R12    moderate   Quantized RF weights as the update state    The update acts on unquantized weights,     Runs ``workload`` and ``cases`` (resolve)
                  lose small steps.                           the forward pass on rebuilt ones.           against the model
R13    minor      Macro pin sides and the write mask were     Corrected: pins on the long west edge, no   Floorplan check of orientation and pin
                  wrong in the plan.                          mask on fakeram7_128x64.                    side
=====  =========  ==========================================  ==========================================  ==========================================

3 Second review
===============

The cases of the second review are listed in the following table. All six
held against the plan, and each fix is now in the specification.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
R14    serious    The digital weights were solved as          The coefficients are the negated digital    Model sign test, and the workload run's
                  additions while the canceller subtracts     weights, and digital tap responses are      residual on canc_iq after the apply
                  its FIR, so the residual doubled.           loaded as positive delays.
R15    serious    After a sample-side reset the record named  The first slot_sync after the reset issues  Run ``reset_smp``: strobe with reset codes,
                  reset codes that the front end never got.   a strobe with the reset codes, and a        then a capture CAP_SETTLE cycles later
                                                              capture waits its settle count after it.
R16    serious    Reset assertion reached synchronous resets  Each reset synchronizer is followed by two  ``make sim-random``; the reset chain in
                  asynchronously, so a toggle and its valid   ordinary flip-flops, and only their output  the sign-off crossing check
                  bit could clear on different edges.         is used.
R17    moderate   A second solve normalized data that was     NORMALIZED is set after normalization and   Run ``cases``: case resolve
                  already normalized.                         cleared by a new measurement. A solve
                                                              skips normalization while it is set.
R18    moderate   The final RF codes could differ from those  Every solve ends with HOLD_ITERATIONS       Runs ``workload`` and ``cases`` (resolve)
                  the digital taps were fitted to.            iterations with the RF codes held.
R19    moderate   A sample-side reset between snapshots       The codes of every snapshot's record must   Run ``reset_smp``
                  mixed two channels in one measurement.      equal the first's, and any sample-domain
                                                              reset fails the measurement.
=====  =========  ==========================================  ==========================================  ==========================================

4 Layout findings
=================

The findings of the layout work that changed the floorplan, the clocking
or the constraints are listed in the following table.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
R20    moderate   The 224.64 um by 112.32 um core gave 51.0%  The core is 412 rows high, 222.48 um by     Floorplan check, utilization rule (fails
                  at the floorplan and a die of 26,706 um2,   111.24 um (51.97%), on a die of 26,209 um2  on the 51.0% layout and on the widened
                  outside the 51.5% to 52.5% window and the   (design specification, section 8.1).        die of its bad case); sign-off goal
                  die area limit.                                                                         die_area_um2
R21    minor      The region table put the MAC lanes between  The specification gives the regions as      Region report and layout picture of the
                  the response columns and the solver in the  placed. The logic is not fenced, and the    final layout
                  east, but the placed lanes lie east of the  placed order meets timing.
                  spectrum column and the solver between the
                  response columns.
R22    moderate   The macro clock offset was stated three     One window, 20 to 130 ps early at every     Clock report at SS, TT and FF in both
                  ways (20 to 30 ps at FF, 10 to 60 ps in     corner, derived from write-path hold at FF  modes; its bad case with a late macro leaf
                  the clock report, 28 to 49 ps measured).    and read-path hold at SS (design
                                                              specification, section 9). The early clock
                                                              alone meets the write paths' hold, in
                                                              place of the delay cells of R11.
R23    moderate   scan_in and scan_out had [0, 0] ns delays   Each scan port takes half the period of     Sign-off sdc check in the functional mode,
                  in the functional mode, so a test pin       its chain's clock outside, input and        whole run and early run
                  shared with the SoC had no budget.          output, against the mean clock arrival.
=====  =========  ==========================================  ==========================================  ==========================================


5 Release 1.1 review
====================

The plan of the release 1.1 ECO (design specification, section 15) was
reviewed against the interface specification and the 1.0 bridge and
register RTL before the patch was written. The findings are listed in the
following table. The 1.1 runs are those of its own sign-off
configuration on the patched copy and on stage 8_eco1.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
E1     serious    A non-secure term added to the refusal      The refusal condition (core reset status    Run ``protect`` of the 1.1 bench, with a
                  alone completed the transfer with           or non-secure write) replaces the status    refused write to a register, CMD, a
                  apb_pslverr, but launch still flipped the   in the launch, refusal and acknowledge      weight, ERROR and a bank low half, each
                  request toggle, so the write reached the    terms, so a non-secure write never          followed by a read-back and a
                  core, and a late weight acknowledge could   launches, and no request word is staged     back-to-back read; it fails on the 1.0
                  be taken by a back-to-back secure read.     for it.                                     RTL (``protect-bad``). The bridge
                                                                                                          protection unit bench at both core clocks
                                                                                                          (``make benches-1.1 benches-g12``) fails
                                                                                                          a bridge that launches a non-secure write
                                                                                                          (``benches-bad``)
E2     moderate   Sampling apb_pprot into the request word    apb_pprot[1] is read in the access phase    Sign-off ``frozen`` (clock_tree) of the
                  added a flip-flop on the gated request      like apb_psel and apb_penable. No           1.1 configuration, the scan rules of the
                  clock, a new tree sink and an unstitched    flip-flop is added.                         floorplan check and the scan flush on
                  plain flip-flop.                                                                        8_eco1
E3     moderate   Copying the resynthesized cones of the      A hand patch of 13 gates: one ID term out   Sign-off ``equiv`` and ``rtl`` of the 1.1
                  two changed ID bits brought over 100        of bit 0 and into bit 1 with the bits'      configuration, ``frozen`` (placement), and
                  cells and left about 60 start cells dead.   reset and hold terms kept, the refusal      the goal cells_added of at most 150
                                                              term, the staging mask and the port
                                                              buffer.
=====  =========  ==========================================  ==========================================  ==========================================

6 G12 grade review
==================

The plan of the G12 grade (design specification, section 16) was reviewed
before its synthesis and layout. The findings are listed in the following
table. The grade's runs are those of its own sign-off configuration,
thirsk_sic_g12.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
G1     serious    The grade took the patched copy's design    The grade has its own design description,   Sign-off ``bench``, ``coverage``,
                  description, which carries the 1.0 clocks,  with core_clk's period and target at        ``mutants``, ``power`` and ``ir`` of
                  so it was simulated and its power computed  0.833333 ns, and its own flow               thirsk_sic_g12 at 0.833333 ns; CI step
                  at the 1.0 clock. Power needs the           constraints. Each macro stays at 4 mW.      ``ci-function-g12``
                  constraints' period within 1%, and the
                  crossings were never exercised at the 2.44
                  ratio.
G2     serious    The frozen outline leaves 131 um2 (1.5%)    The 51.5% to 52.5% window applies to the    Floorplan check on the grade's
                  for faster cells, and the locked die-area   grade and is measured by the floorplan      synthesized netlist, among the grade's
                  goal cannot catch a utilization miss,       check. Threshold-voltage swaps are the      own checks
                  because the outline does not change.        main lever, and synthesis restructures
                                                              only the limiting cones.
G3     serious    Spare cells broke the rule that every cell  No spare cells. A later change is made as   None needed, as the spare cells are
                  serves the function and used up the         a placed ECO, as release 1.1 was.           removed from the plan
                  headroom, and a spare scan flip-flop
                  outside the chains was an unclocked
                  register.
G4     moderate   Three whole sign-offs side by side          The three run one after another, each       ``make signoff`` from a clean checkout,
                  oversubscribed the machine, and their       from a make target of its own, the grade    with its duration recorded
                  recording runs wrote the same file.         last because its frozen table reads
                                                              release 1.1's layout.
G5     disproved  The testbench's pending list is locked,     None needed. With the locked row ``*`` and  Sign-off ``lock``
                  so it was thought to refuse rows for the    a project row for the grade's slack, the
                  grade's misses.                             lock check passed, so that fallback stays
                                                              open. The check also showed that two
                                                              pending lists cannot both exist, and the
                                                              sign-off folder's list was removed.
G6     serious    The update-latency trial cannot catch an    The demonstration uses an update one        ``make g12-latency-bad``, among the
                  update that arrives late within the bound:  core_clk edge early, a sample side one      grade's bad cases in ``make signoff``:
                  the applying slot is one or two smp_clk     stage short and one two stages late; the    the three copies fail the patched
                  edges after the update becomes pending, so  late side's resolution is stated as a       registers run at 0.833 ns
                  a copy one core_clk edge or one stage late  property of the bound (interface
                  passes, and a must-fail case built that     specification, section 6.4)
                  way would never fail.
G7     moderate   The grade reused the 1.1 copy's bench, so   The grade copies the 1.1 bench into its     ``make signoff`` from a clean checkout:
                  adding its patch to the 1.1 patch list      own folder and patches it there; the 1.1    release 1.1's sign-off and record
                  would change release 1.1's bench without    patch list is left alone                    unchanged
                  the lock noticing, since make files are
                  not locked.
G8     moderate   The write in flight shares the APB          The trial notes the time before the write,  Sign-off ``bench`` of the grade at
                  master's one request slot and its access    waits for an access time later than it,     0.833 ns, the diagnostic run at
                  time: a branch that reads it too early      and joins the branches before the idle      0.941 ns (``make g12-bench-diag``), and
                  takes the previous access, and an idle      wait                                        the hung-write case of ``make
                  wait issued during the write takes the                                                  g12-latency-bad``
                  write's response.
G9     moderate   The grade's iteration figure was a port     ITER_CYCLES is quoted as the grade's        The grade's workload run
                  measurement, timed by STATUS polls about    iteration length, with the port figure and
                  40 ns apart and divided by the nominal      its resolution beside it and the simulated
                  period while the simulator runs 0.834 ns,   core_clk period stated
                  so it differed from release 1.1's for the
                  same RTL.
=====  =========  ==========================================  ==========================================  ==========================================

The covering runs gave the results in the following table: G1 to G5 from
the clean-checkout run of commit 7a3630d and the grade's records, G6 to G9
from the clean-checkout run of commit cb653a4.

=====  ==========================================================================
ID     Result
=====  ==========================================================================
G1     The grade's runs use core_clk at 0.833333 ns. Power (121.2 mW) and drop
       (VDD 1.11%, VSS 1.53%) pass at it. At commit 7a3630d the registers run
       failed at the 2.44 ratio on the testbench's own schedule check, so
       bench, gatesim, coverage and mutants were open items of the grade.
       With the grade's bench patch (G8) all four pass at cb653a4: coverage
       99.1% of lines and 99.2% of branches, mutants 26 of 30 and 16 of 20 in
       control.
G2     The grade's synthesis starts at 52.49% (8,616.1 um2 of cells as scan
       flip-flops), inside the window; the check fails a netlist 40 um2 over.
G3     No spare cell was added.
G4     ``make signoff`` ran the three sign-offs one after another in 3 h 2 min.
G5     ``signoff lock`` passes with the grade's rows in the testbench's list.
G6     In the clean-checkout run of commit cb653a4, the patched registers run at
       0.833 ns fails on each bad copy in the update-latency trial alone: the
       update one core_clk edge early in 8 of 32 trials, the sample side one
       stage short in 28 and two stages late in 32. Copies one core_clk edge
       late and one stage late pass, as the stated limit says.
G7     In the same run, releases 1.0 and 1.1 give ``SIGNOFF PASS`` on their
       locked benches, and ``runs/signoff.csv`` is unchanged by their recorded
       runs.
G8     The grade's bench passes 17 of 17 runs at 0.833 ns (simulated at
       0.834 ns), and the patched registers run passes at 0.941176 ns as a
       diagnostic. With the APPLY write never acknowledged, the run ends by
       the bench's wait limit with its verdict, inside the check's 600 s
       limit, its update-latency trial reporting 216 failures.
G9     ITER_CYCLES reads 1,340 cycles in every configuration, 1,116.7 ns at
       the grade's clock. The port figure is 1,340 cycles at 0.834 ns and
       1,342 at 0.941 ns, within its resolution of about 3 cycles.
=====  ==========================================================================

7 C60 derivative review
=======================

The plan of the C60 derivative (design specification, section 17) was
reviewed before its layout. The findings are listed in the following
table. The derivative's runs are those of its own sign-off
configuration, thirsk_sic_c60, and of its own make include.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
C1     serious    The outline and the die goal used 1.0's     384 to 386 rows, die 22,861 to 23,093       Floorplan check and sign-off ``goals``
                  cell area (8,488 um2) where the 1.1 RTL     um2, goal 22,780 to 23,170 um2, the window  on the derivative's first floorplan
                  at 0.941 ns gives 8,590.3 um2, so the       without row rounding
                  draft's rows failed the window and its
                  goal refused 386 rows.
C2     serious    Four stacked response banks leave 10.8 to   No column holds more than three banks; the  Floorplan check's channel rule and the
                  11.3 um of the core, under the 14 um        banks are rearranged and S5 is placed anew  layout picture at the first placement
                  channel rule, so the gap is blocked and
                  the column becomes a wall the full height
                  of the core.
C3     serious    The 1.1 power sources, copied, land every   The derivative's sources are written from   Sign-off ``ir`` of the derivative and the
                  VDD point on a VSS strap, since the bump    its own grid stage's bump sites, and the    floorplan check's bump rule
                  lattice moves with the smaller die.         floorplan check's bump rule runs on it
C4     serious    Four layouts and a release run overrun the  The derivative has its own setup,           The released DEFs' hashes after a
                  plan's run time, and a derivative that      floorplan and make include, selected        rebuild with the derivative's files, and
                  changes the shared setup changes every      through the environment; development uses   the clean whole run's duration
                  released layout's inputs.                   its own sign-off target; the clean whole
                                                              run goes in a session of its own
C5     moderate   Two of the derivative's own checks          The frozen table keeps ports and            Sign-off ``frozen`` of the derivative
                  repeated the sign-off's pin order and       pin_order against 8_eco1, and neither own
                  drop per rail.                              check is written
C6     moderate   A zero overflow cannot show the expected    Each floorplan is judged at global route    The derivative's floorplan run records
                  congestion, since global routing stops on   by the share of the die above the detailed
                  overflow.                                   router's capacity and by the layout
                                                              picture, and after the first detailed
                                                              pass by its markers, against 1.1
=====  =========  ==========================================  ==========================================  ==========================================

The covering runs gave the results in the following table, from the
derivative's runs at commit 592e4e4 (``runs/c60_floorplan_1.rst`` and
``runs/c60_floorplan_2.rst``) and, for C4, the clean whole run of commit
97cd580 (``runs/signoff_c60.rst``).

=====  ==========================================================================
ID     Result
=====  ==========================================================================
C1     Both floorplans start at 59.99% (385 rows, die 22,977 um2), inside the
       window, and the sign-off's goals passed the die area on the final
       layout. The check fails a netlist 40 um2 over the window (60.69%).
C2     No column holds more than three banks. The channel rule passed on both
       floorplans and on the final block (26 narrow gaps, all empty), and
       the pictures show cells across the 34.8 um channel above the west
       response column (``doc/c60_floorplan_1.png``, ``doc/c60_layout.png``).
       S5 and S6 are placed by the sample path's stage budget (design
       specification, section 17.4).
C3     The sources are written from the derivative's grid stage, 144 points
       (72 a rail), each on a bump pin of its rail by the bump rule. Sign-off read a drop
       of 1.53% on VDD and 1.28% on VSS. The bump rule fails a block with a
       bump pin removed, and ``scripts/power_sources.py --check`` fails the
       derivative's configuration against the sources of 1.1's die.
C4     With the derivative's files, the 1.0, 1.1 and grade layouts rebuilt
       byte for byte as signed off (DEF fe8aa83d..., 80a1651c...,
       38f07166...). The clean whole run of commit 97cd580, alone on the
       machine, signed off all four configurations in 12,896 s
       (3 h 34 min 56 s), every own check passing and every bad case
       failing, with the four DEFs as before (the derivative's 96a44cc0...)
       and the record unchanged. In the same checkout the derivative's
       release run passed (30 passed, record 16 of 16, 2,764 s) and
       ``make handoff-1.0 handoff-1.1 handoff-c60`` built its views from
       the passing run (3,137 s for the three, beside the release run).
C5     Sign-off ``frozen`` passed on the derivative, 2 of 2 items (ports and
       pin order against 8_eco1).
C6     The first floorplan asked too much over 6.0% of the die at global
       routing, against 4.0% for 1.1, and was not routed. The second asked
       too much over 3.9%, and its first detailed pass left 6,974 markers
       against 7,636 for 1.1.
=====  ==========================================================================

8 Releases 1.2 and 1.3 review
=============================

The plan of the spare-cell base and its first metal revision (design
specification, sections 18 and 19) was reviewed before the layout work.
The findings are listed in the following table. The runs are those of
the two releases' own configurations, thirsk_sic_sp and thirsk_sic_eco2.

=====  =========  ==========================================  ==========================================  ==========================================
ID     Severity   Failing case                                Fix                                         Cover
=====  =========  ==========================================  ==========================================  ==========================================
M1     serious    1.3 is built on 1.2 in the same run, so a   From its release, 1.2's final DEF joins     ``make released-check`` in the clean
                  change to a shared input that moved a       the list of released layouts held byte for  whole run, and the 1.3 hand-off's mask
                  spare would rebuild both, and the base      byte, and the mask list compares 1.3 with   list
                  layer check and the mask list would still   the released 1.2 GDS
                  pass against a 1.2 that no mask has.
M2     serious    A spare flip-flop fails the scan rule, and  Islands hold gates only; a fix that needs   The floorplan check on 1.2 and the spare
                  one taken into use adds a clock-tree sink,  a register is a base-layer change           check's gate rule
                  which a metal revision's frozen clock
                  tree forbids.
M3     serious    A spare 30 um away cannot serve a core_clk  core_clk groups within about 10 um of the   The spare check on 1.2, with its bad case
                  fix at SS, and the draft's dense group      control flip-flops, with SLVT gates; the
                  stood on the south side.                    spare area sized to 1% to 2%
M4     serious    Six layouts, two release runs and the       The whole run goes alone in a session of    The recorded durations of both sessions
                  hand-offs do not fit one session.           its own; the release runs and hand-offs
                                                              follow in the next
M5     moderate   The read-only decode takes about 19 gates,  The APB group holds at least twice that,    The 1.3 ECO script's list of spares used
                  not 10 to 15.                               and the decode may refuse the unmapped
                                                              holes too
=====  =========  ==========================================  ==========================================  ==========================================

The covering runs gave the results in the following table, from the
development build: the spare stage and the sign-off runs of 9_spare
(commits 958d15e and 03a1e34) and 10_eco2 (commit 4ee5fdf), and the
own checks on their parasitics (``runs/spares.rst``, ``runs/eco2.rst``).
M1 and M4 are covered in part by the clean whole run of commit 9268fd4
(``runs/signoff_sp_eco2.rst``); the release runs of 1.2 and 1.3 and
their hand-offs, which complete both, are still to come.

=====  ==========================================================================
ID     Result
=====  ==========================================================================
M1     ``runs/released_defs.sha256`` lists the final DEFs of 1.0, 1.1, the
       grade and the derivative, and ``make released-check``, the last step
       of ``make signoff``, passed on them and failed a list with one hash
       changed, in the development build and again in the clean whole run
       of commit 9268fd4, where 1.2 and 1.3 were built on them in the same
       run. 1.2's hash (f03e270e...) joins the list at its release run. The
       1.3 hand-off's mask list reads the 1.2 GDS of the 1.2 hand-off. Not
       yet covered: the release runs and their hand-offs.
M2     The spares are gates only. The floorplan check on 9_spare passed its
       scan rule (10,967 scan flip-flops on scan_en, 8 chains of 1,370 to
       1,371), and the spare check's gate rule passed and failed a copy with
       one spare turned into a flip-flop.
M3     Ten core_clk groups, each with six SLVT gates, hold every core_clk
       control flip-flop within 6.05 um; every flip-flop lies within
       20.69 um of a spare; the spares take 1.35% of the standard-cell area.
       The check fails a copy without the island nearest the core's centre
       (a control flip-flop then 10.32 um from a group).
M4     The clean whole run of commit 9268fd4 began the session and ran
       alone on the machine: six configurations in 23,285 s (6 h 28 min 5 s), of which
       the sign-off runs took 3,507 s (1.0), 3,209 s (1.1), 3,180 s (the
       grade), 3,536 s (the derivative), 3,423 s (1.2) and 3,701 s
       (1.3). The session of the release runs and hand-offs is still to
       come, so its duration is not yet known.
M5     The APB group holds 48 gates. The decode, with the unmapped words
       among and above the read-only ones refused too, took 13 of them
       (five NOR2, three NOR3, two INV, a NAND3, an OAI21 and a NAND2), and
       35 are left.
=====  ==========================================================================
