Design review
=============

The plan of ``trigger_summary`` was reviewed before design work by working
concrete cases through it. Each fault found is listed below with the failing
case, its severity, the fix now in :doc:`specification`, and the test or run
that covers it. A second reading of the plan added cases S1 to S6. The state
column says whether the covering test or run passes on the design as it
stands. The bench runs are those of the sign-off bench check at commit
f2ea60e and of the CI run on the RTL freeze, commit ef43d29; r03, r04 and
r06 are the run records in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - R1
     - A core reset on one chip at word 100 restarts its count at 0, so every
       later pairing mismatches and every median is 0, for good.
     - high
     - A ring bit makes one chip the count leader; the follower takes the
       count of the partner header paired with its frame.
     - bench run ``test=pairing``: the block as leader and as follower, a core
       reset of either side at word 100 and a spurious ``tow_sof``; errors only until
       the first whole frame after the disturbance.
     - passes
   * - R2
     - A core reset in frame n makes decisions matched by order land two
       events late, so an accept reads out the wrong frame.
     - high
     - ``trg_event`` and ``l1_event`` tags; a decision applies to the oldest
       waiting event with its tag, older ones retire as missing, and an
       unmatched one is counted and dropped.
     - bench run ``test=level1``: decisions at 400 cycles, a mid-frame core
       reset, one extra and one missing decision; the count checked in every
       readout header.
     - passes
   * - R3
     - After power-up the core's request stays open until a frame starts, so a
       ring update before the run is lost and the first frame loads an
       unwritten holding register.
     - high
     - The core copies the holding register at once and acknowledges; a later
       update is transferred after an open one; a ring reset loads the reset
       values with triggers disabled.
     - bench run ``test=powerup``: power-up configuring through the ring with no
       frames, then frames with the written thresholds, and two updates 20 us
       apart. The four-state part is the project's own four-state check.
     - passes
   * - R4
     - A configuration taken at frame n + 1's start changes event n's mask or
       thresholds while its search or compare still runs.
     - high
     - Each event carries the copy active at its own ``tow_sof``; the median
       unit latches mask and N at the start of the event's search.
     - bench run ``test=ring``: updates timed so the next frame starts 0 to 70
       cycles after the previous last word, the last with the partner 40 cycles
       ahead.
     - passes
   * - R5
     - A silent partner with a wait of 200 gives a trigger 206 cycles late, and
       a frame cut at word 150 followed by idle time triggers much later.
     - high
     - The wait is clamped to 70 (79 cycles), and a frame idle for 56 cycles
       closes short (63 cycles).
     - bench run ``test=partner``: silent partner at waits of 70 and 127, and
       ``test=frames``: a frame cut at word 150; each event held to its
       path's figure, and each run to reach it.
     - passes
   * - R6
     - In-order readout stalls once a tower word against the writes, so a frame
       reads in about 768 cycles and every-fourth accepts overflow the slots.
     - medium
     - Reads are issued from a window of three with a reorder queue, about 577
       cycles a frame.
     - bench run ``test=workload``: back-to-back frames, every fourth accepted;
       no header marked not stored, cycles per read-out event printed.
     - passes
   * - R7
     - One bit step of the radix select is about 9.3 ns before OCV, against
       8.07 ns.
     - medium
     - Two cycles a bit with a register inside the population count, 37 cycles
       in all.
     - placed timing of the median unit at the slow corner with OCV, and the
       bench runs with all 165 patches enabled and the partner last (48 cycles).
     - passes: setup +0.349 ns at the slow corner (r06), 48 cycles
   * - R8
     - With a 200 um spare grid, a point mid-channel is 586 um from the nearest
       spare group.
     - medium
     - A 150 um grid in the logic band and groups at most 150 um apart along
       every channel and gap, placed by query.
     - the spare-distance script on the placed design, from every row site to
       the nearest spare of each kind.
     - passes: 131.5 um at most (r06)
   * - R9
     - ``A_DIN`` hold at the slow corner is about 1.03 ns, so a register at the
       pin misses hold by 0.77 ns on each of 843 pins.
     - low
     - Drive the SRAM inputs through the channel wiring from shared registers
       where possible, and leave room for delay cells in the channels.
     - hold at slow and fast after the clock tree, with the count of hold cells.
     - passes: hold +0.073 ns at the fast corner (r06); 1,185 hold cells,
       420 after the tree and 765 at global route (r06)
   * - R10
     - Lane c of ``tow_data`` carries eta c, 16 + c and 32 + c, so no pin order
       puts the engine's columns under their towers.
     - low
     - The gearbox is planned as a crossing of up to 800 um in the band.
     - the congestion map after global placement at the chosen engine width.
     - passes: 46 global-route edges over, no router violation (r06)
   * - S1
     - The follower's stream runs 40 cycles behind the leader's. The header
       that arrives during the follower's previous frame is taken as that
       frame's, so every event realigns and then times out.
     - high
     - A header pairs with the latest own frame start at most 96 cycles before
       it that has no partner yet, else with the first one at most 96 cycles
       after it, and is held until then.
     - bench run ``test=pairing``: partner 40 cycles ahead and 40 behind; every
       event keeps its median.
     - passes
   * - S2
     - The shift register moves on while a deferred update waits for an open
       request to close, so the core receives a displaced image.
     - high
     - ``ring_update`` copies the shift register into a capture register, and
       the deferred transfer takes the capture register.
     - bench run ``test=resets``: updates one to four ``ring_clk`` cycles after a
       core reset opens a request deliver the image present at the update.
     - passes
   * - S3
     - A ring reset between ``ring_update`` and the core's copy makes the core
       take the reset values, or a mixture, and triggers stop.
     - high
     - The ring reset is brought into the core through a synchronizer; a copy
       counts only if that reset stays inactive until three cycles after it.
     - bench run ``test=resets``: a ring reset between an update and the core's
       copy; the core keeps its thresholds.
     - passes
   * - S4
     - Accepted events that found no free slot have no place to wait for their
       header, so the data acquisition waits for a header that never comes.
     - high
     - A readout queue of 16 small records keeps unstored events; on overflow
       the loss is counted in the next header.
     - bench run ``test=slots``: all slots held, accepts of unstored events give
       headers marked not stored, in order.
     - passes
   * - S5
     - After a count realignment two waiting events share one level-1 tag, and
       the wrong frame is read out without an error.
     - high
     - Tags come from the local count, which realignment never changes; the
       pairing count is used only for pairing and both are in the header.
     - bench run ``test=pairing``: accepts after a realignment read out the right
       events, with both counts checked in every header.
     - passes
   * - S6
     - An early ``tow_sof`` while a complete event waits for its partner puts a
       third event in flight, and its configuration overwrites another's.
     - medium
     - Short events hand their configuration entry back when they close, and
       wait in a queue of eight with only their counts, flags and trigger
       enable. An overflow takes a count, gives no ``trg_valid`` and flags the
       next event.
     - bench runs ``test=ring`` (three events in flight, each with its own
       configuration) and ``test=frames`` (ten cut frames while one waits for
       its partner, with the queue overflow).
     - passes

Hand-off review
---------------

A reading of the repository at the first signed-off run (r06) raised the
cases below before the release. Each was settled by a test or a run, and the
state column gives the release run, r09.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - H1
     - The latency budget gave 78 cycles for a partner frame given up at the
       wait and 72 for a frame closed short, while the bench measured 79. The
       wait takes W + 1 cycles, since a last word at W is still on time, and
       the short path takes 7 cycles after its 56 idle ones, not 16.
     - medium
     - The budget derives each path register by register: 20 with the own
       side last, 48 with the partner last, 79 at the wait and 63 closed
       short, each within 80.
     - every bench run holds each event to its path's figure, and runs
       ``test=partner``, ``test=frames`` and ``test=workload`` must reach
       their paths' figures exactly; both checks fail with a figure one lower
       or one higher.
     - passes: 20, 48, 79 and 63 cycles (r09)
   * - H2
     - Power and IR drop were averaged over the whole workload run, with the
       ring write before the first frame and the drain after the last, and
       the accept pattern had not been shown to be the peak.
     - medium
     - The four accept patterns were measured (r08): one in four gives the
       most power, because above it the slots fill and later frames are not
       written. Power is averaged from the first frame to the last trigger.
     - sign-off's power and IR checks on the workload run, which prints the
       readout link's busy share and its window; the IR report gives the drop
       at peak and 1.25 times it against 24 mV.
     - passes (r09)
   * - H3
     - The outcome of a partner that sends faster than its pace was open, and
       a mutant of the receiver's cut logic survived there.
     - medium
     - A word that finds the receiver's queue full is dropped and its frame
       counts as missing (median 0, N 0, ``trg_error``); its header still
       pairs, and the next frames pair normally.
     - bench run ``test=partner``: three frames with no idle link cycle, twice;
       the third is missing and the paced frames after it pair. The mutant is
       caught in the sign-off mutants run with the same draw.
     - passes (r09)
   * - H4
     - Two surviving mutants (``u_frame_store.active`` in ``read_valid`` and
       ``u_median_unit.last_step`` without reset) were called equivalent by
       reading alone.
     - low
     - Assertions in the RTL state the invariants: no bank holds a ready word
       while no frame is read, ``last_step``'s input is low in reset, and the
       reset synchronizer releases only after both stages are high.
     - every bench run, in both simulators; each assertion fired on a faulty
       copy of its module.
     - passes; both mutants stay listed as equivalent by these assertions
   * - H5
     - 17 compare points of the median unit's counts rest on random cycles in
       sign-off's comparison of the final netlist with the RTL.
     - low
     - The cause is the solver's budget on a count adder tree that synthesis
       restructured; the registers match one to one. The project's own proof
       of the final netlist covers them.
     - ``make check-equivalence`` in the own checks; two netlists with one
       count gate inverted fail it.
     - passes (r09)
   * - H6
     - The run records gave slack figures but not the paths behind them.
     - low
     - ``make worst-paths`` lists the five worst setup and hold paths on the
       sign-off's parasitics after every whole run.
     - the release record.
     - done (r09)
   * - H7
     - Two fills of one final DEF gave different Activ fill, so a GDS built
       again is not the one that DRC had checked.
     - low
     - The box fill finds its room on one thread, takes tiles in order and
       writes no time stamps. The hand-off copies the GDS of the run that
       checked it.
     - fills of one DEF compared box by box.
     - open: two fills still differed, by 61 Activ boxes and 6 TopMetal1
       boxes, all in the die's lower-left corner tile; the cause is not found
   * - H8
     - With every event accepted, the bench reported lost-accept counts that
       the design had right: Verilator 5.046 miscompiled a test of a class
       handle against null joined to a signal, so the bench's readout queue
       read one record short.
     - low
     - The bench takes the null test into a bit of its own first.
     - the workload run with one in one, two and three accepted, in both
       simulators; design copies that drop or double a loss count fail it.
     - passes (runs outside sign-off's twelve)

Release 1.1 review
------------------

The header change was worked through before and while it was built, as a
change to the readout and as a metal-only ECO. Each case below was settled by
a test or a run, and the state column gives the release run, r11.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - E1
     - The header takes ``cfg_pending[1]`` alone, without
       ``cfg_pending_valid``, to keep the ECO to one AND term. If the bit
       could be 1 before the first commit, a chip would claim to lead while
       it runs on reset values.
     - medium
     - Both registers reset together and load together at a commit, so the
       bit is 0 until then. The patched RTL asserts it.
     - the assertion in every bench run, and test=resets on a leader chip
     - passes (r11)
   * - E2
     - A header word 0 held in the skid or output register while
       ``ro_ready`` is low, across the edge where a ring transfer commits,
       could change its bit 20 while it waits.
     - medium
     - Bit 20 is taken when the word enters the output stage, and a held
       word keeps it. The interface's table gives the outcome at the commit
       edge.
     - test=ring flips ``count_leader`` between events, and the patched bench
       checks every header word 0 against the model
     - passes (r11)
   * - E3
     - Two fills of one DEF differed in the die's lower-left tile, Activ
       included, so a rebuilt 1.0 GDS could not stand for the masks that a
       metal-only change reuses.
     - high
     - The fill copies each tile's box as it arrives. The checksums of the
       1.0 GDS are on record, and the ECO's GDS stage stops unless the
       rebuild equals them.
     - four rebuilds and r11 gave the r09 GDS byte for byte;
       ``make eco-release-gds``
     - passes (r11)
   * - E4
     - Fill put back around the new wires could break the fill rules, and
       fill taken off could lower a window's density.
     - medium
     - The refill reads drawn metal a keep-out beyond its area and refills
       every place where a piece came off.
     - the sign-off's DRC, which found M2Fil.c and M4Fil.c before the fix
       (r10), and ``make eco-own-checks`` (density)
     - passes: 0 DRC markers on the whole GDS (r11)
   * - E5
     - Repair had buffered the spares' tie nets, so a spare's input no longer
       sits on its tie cell's net, and a query by that net finds no spare.
     - low
     - The stage follows a tie net back through buffers to the group's tie
       cell.
     - ``make eco`` (r10, first attempt)
     - passes (r11)
   * - E6
     - The leader register lies 1.2 mm from the readout's registers. A long
       branch on its output would slow its other loads and risk the slew
       limit.
     - low
     - A spare buffer beside the register drives the long wire.
     - the sign-off's electrical and slack checks on the ECO level
     - passes (r11)
   * - E7
     - The patched bench changed the ring run, and two control mutants of the
       compare unit's short-frame logic (100 and 103), caught by that run in
       release 1.0, survived on the ECO level.
     - medium
     - The ring run keeps release 1.0's early ``tow_sof`` case on both
       configuration entries and flips ``count_leader`` after it.
     - the ECO level's mutants with the better ring run, and its bench and
       gatesim on r11's layout, run after r11
     - passes after r11: 96.7% and 90.0%, survivors 14, 96 and 106; r11
       itself ran the earlier bench and gave 80.0% of the control draw

Release 2.0 review
------------------

The low-power respin was worked through as it was built. Each case below
was settled by a test or a run, and the state column gives the release run,
r13.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - P1
     - A new clock gate that opens a cycle late, or shuts while a register
       still has to load, changes what reaches a port some cycles later,
       and the locked bench checks only what its model predicts.
     - high
     - Every change loads the same data at the same edge as release 1.1.
       The RTL is compared with release 1.1's at every port in every cycle.
     - ``make lockstep`` over all twelve bench runs, and
       ``make lockstep-fail`` with an output delayed by a cycle
     - passes (r13)
   * - P2
     - The frame store's capture registers now load only when a bank's read
       data arrive. If the read multiplexer took a capture register at any
       other time, the readout would carry a stale word.
     - high
     - A bank's word is taken only while its read is ready, and no other
       read of the bank is issued until then.
     - the bench's readout checks and ``make lockstep``
     - passes (r13)
   * - P3
     - Synthesis infers no clock gate where a register's enable comes from
       registers behind an untimed clear, and the reset synchronizer's scan
       bypass made every core clear untimed.
     - medium
     - A synthesis-only view of the constraints times ``rst_n`` and
       ``scan_mode`` from ``clk``; layout and sign-off keep the functional
       constraints. The RTL keeps the bypass for the tester.
     - the own equivalence proof, and the sign-off's rtl, equiv and gatesim
     - passes (r13)
   * - P4
     - Synthesis ties the test enable of the gates that it infers low, so
       scan shift would clock none of their flops.
     - high
     - The floorplan stage puts ``SCE`` of every clock gate on ``scan_en``.
     - ``make check-scan``, which failed on a layout without the step
     - passes (r13)
   * - P5
     - A spare flop's clock gate held shut by a tie cell makes timing see a
       constant clock and leaves the spares unclocked, which the
       constraint checks refuse.
     - low
     - The gate's enable is the first spare flop's output, which its tied
       reset holds at 0. A spare counts as taken only when it drives a cell
       outside its group.
     - the sign-off's clocks and constrained checks, ``make spare-search``
       and ``make spare-search-fail``
     - passes (r13)
   * - P6
     - A stuck mutant of a new power enable changes no output, so no test can
       catch it.
     - low
     - The sign-off replaces a mutant that a proof shows changes no output.
       One mutant that a proof replaced in release 1.1
       (``u_patch_engine.run_phi`` without reset) was not decided within
       the proof's time limit on the 2.0 RTL and counts as a survivor.
     - the sign-off's mutants
     - passes the bars (r13), with that survivor listed
   * - P7
     - A respin that moved a pin, the outline or a supply tap would not drop
       into the ASIC's top level.
     - high
     - The floorplan is free inside the outline, and pins, pin order,
       outline and taps are held to release 1.1's.
     - the sign-off's frozen check against release 1.1's abstract,
       ``make check-taps``, and the hand-off comparison of the LEF and pin
       table with release 1.1's
     - passes (r13)

Release 2.1 review
------------------

The plan of the compact derivative was read against release 2.0, the compact
limits, the SRAM views and the sign-off's documentation before the layout was
built. Each case below has the test or run that covers it, and the state
column gives the latest run that judged it.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - C1
     - The SRAMs block Metal1 to Metal4 and Metal5 runs east and west, so
       every north-south net to the banks behind the first macro row uses a
       column gap. Three columns leave two gaps of 105.36 um, about 816
       tracks, against 822 to 876 nets if each bank behind row A sends its
       whole read bus north.
     - high
     - Two columns against the east core edge with a logic strip of about
       895 um, chosen over three columns by the track count and the global
       routes of the candidates. The gap between the two columns is 100 um,
       because buffer trees that reach banks in two channels cross there.
     - r14: track count, stitch-stage overflow maps and placed timing of
       three candidates, then the route stage's overflow of the chosen field
     - passes (r14): 1 gcell edge short at the stitch stage, 13 at the
       route stage, 0 router violations, SIGNOFF PASS
   * - C2
     - The planned core rounds up to whole sites and rows past the 4.30 mm2
       die.
     - high
     - Core pinned at 2564.16 x 1602.72 um, die 2604.48 x 1648.08 um,
       4,292,391 um2.
     - the sign-off's goal on ``die_area_um2`` and ``make flow-checks
       LEVEL=trigger_summary_compact`` (pinned core, 1.6:1, utilization
       against 70%)
     - passes (r14): 4,292,391 um2, 69.5%
   * - C3
     - The IR run and the tap check would use release 2.0's taps, whose east
       taps lie beyond the derivative's east edge.
     - medium
     - The derivative's ``[power]`` sources come from its own grid, and its
       own abstract, written by ``scripts/layout_abstract.py``, holds its
       taps for the tap check.
     - ``make power-sources``, ``make check-taps`` and ``make
       check-taps-fail`` with ``LEVEL=trigger_summary_compact``, and the
       sign-off's grid and ir checks
     - passes (r14): 12 taps equal, 5 broken copies failed, 13.24 mV
   * - C4
     - The density script lays 100 um windows from the core origin and drops
       every window that touches an SRAM, so no gap or channel is judged.
     - medium
     - Windows wholly outside the SRAMs on a finer step, with the gaps and
       channels too narrow for a window reported as not judged.
     - ``make check-density`` on both levels, and the bad inputs with a
       channel and the column gap cleared of fill in ``make checks-fail``
     - passes (r14): 23.1 points, both cleared copies fail; 2.0 keeps its
       100 um grid and its figures
   * - C5
     - A second level's layout steps push continuous integration further
       past its aim.
     - low
     - The derivative's placement, placed-netlist proof, early sign-off and
       floorplan checks run beside the function checks.
     - the CI run's time, in r14
     - passes (r14): the derivative's steps and the function checks took
       743 s together, and CI 1,271 s against 2.0's 1,217 s

Release 3.0 review
------------------

The plan of the memory test was read against release 2.1, the SRAM views and
the sign-off's documentation before the RTL was written. Each case below has
the test or run that covers it, and the state column gives the latest run
that judged it.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - B1
     - The sign-off's bench reaches nothing inside the design, and the kit's
       SRAM model keeps its array at a different path in the RTL and in the
       flat netlists, so no run can inject a fault and the fail, record and
       skip logic is never checked.
     - high
     - The project's own behavioural models of both macros, named as the
       sign-off's macro models, take a fault from plusargs. An own check
       holds each model with no fault to the kit's model.
     - the fault and skip runs of the bench on the RTL and both netlists;
       ``make sram-models`` and ``make sram-models-fail``
     - passes (r16): the four fault runs and the skip walk on the RTL and both netlists; the models equal the kit's, and both changed copies fail
   * - B2
     - The bench already has the sign-off's twelve runs, and a whole test of
       117,760 cycles is twice the workload run, so folding every case into
       runs would push the bench past 40 s and take runs out of the lockstep
       comparison.
     - medium
     - ``test_select`` lets every run but one test a single macro, mostly the
       5,120-cycle candidate SRAM. Runs are merged where a slot is needed,
       and the lockstep compares each run up to its first test start.
     - the bench's run times and the CI time in r16 and r17; ``make
       lockstep``
     - passes (r17): twelve runs, 11.9 s in the sign-off and 9.4 s one
       after another on the same RTL and bench, CI 840 s; the lockstep
       compares every run up to its first test start, and the pairing run
       up to its ended-event cases
   * - B3
     - The frame store's write data loads only through ``u_write_gate`` on a
       tower word, the result store's write data through gates on its own
       writes, and the bank addresses only on a function access. With the
       datapath held, a fault-free chip would read 0 against all ones in
       element 2 and set ``test_fail[0]``. The readout's ``take_select``
       stays on bank 0, and the jet and candidate words never pass it.
     - high
     - The test's accesses join the gate enables and load conditions, the
       test has its own select of the twelve capture outputs, and these
       registers stay on the core reset alone.
     - the whole test on fault-free models, with ``test_fail`` 0
     - passes (r16): the whole test ends with ``test_fail`` 0 on the RTL and both netlists
   * - B4
     - A project script that computed the test's power from the netlist and
       parasitics would copy the sign-off's power check.
     - low
     - The specification bounds the test by one SRAM access a cycle, and the
       sign-off's own power check measures it with the whole-test run as its
       workload.
     - the power check on the final layout of ``trigger_summary`` with the
       whole-test run, in r16 and on r17's layout
     - passes (r17's layout): 33.36 mW over the whole test against 82.60 mW
       at the peak workload
   * - B5
     - A whole test has at most 58,880 failing reads, under the 16-bit
       count's 65,535, so a saturation branch would be dead and could be
       neither covered nor mutated.
     - low
     - The count has no saturation.
     - the coverage of ``memory_test``
     - passes (r16): every line and branch of ``memory_test`` covered
   * - B6
     - Found at the compact layout's first global route, not in the reading
       of the plan. A select of the test's own among the twelve capture
       outputs takes all 640 bits of the frame banks' capture registers to a
       second place, so the capture bus crosses the column gaps twice. The
       compact layout's stitch stage left 1,023 gcell edges short of tracks,
       877 of them on Metal4 in the column gap, against 1 in release 2.1.
     - high
     - The test's bank select steers the frame store's merge in place of the
       held ``take_select``, through a two-input select on the ten select
       lines, and only the merged word, the jet word and the candidate word
       reach the test, which registers the chosen word before the compare.
     - the stitch stage's global route of both levels in r16, and the whole
       test on fault-free models
     - passes (r16): 52 and 0 edges short at the stitch stage, 38 and 3 at the route stage, 0 router violations
