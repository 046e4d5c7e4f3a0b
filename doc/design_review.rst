Design review
=============

These are the faults found in the plan, first before design work and later
at each change of the plan. Each row gives the failing case, its severity, the fix now in
*Chetwynd-CRB specification* (or the reason for none) and the bench run or flow
run that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-carrier aid group on one lane posts 16 seeds in 16 cycles, but an
       8-entry pending table frees an entry only at the carrier's next e7. The
       table fills, later seeds are lost, and slots without symbols hold their
       entries for good.
     - serious
     - One pending-seed register per slot (32), indexed by slot, so seeds cannot
       overflow.
     - ``aid``: a 31-carrier aid burst on one lane with searcher steps in
       flight, all carriers end locked
   * - R2
     - A searched slot is locked by an aid seed, and the searcher still reseeds
       it at dwell end, pulling a locked carrier off frequency. A step seed
       posted just after an aid seed replaced it.
     - serious
     - The aid outranks the searcher and frees its position; the searcher never
       claims a locked slot or one with an aid seed pending; any seed is
       discarded at e7 on a locked context; a landing seed clears the
       hysteresis count; lock counts only in track state; the write-back reports
       slots that leave search.
     - ``aid`` (aid during search, aid then step in adjacent cycles, lock in the
       cycle a seed lands); reference model checks of each outcome
   * - R3
     - A lane with 20 carriers: positions taken by idle slots never fill a block
       and are never freed, and aid seeds to idle slots never land.
     - serious
     - Enable bit per slot; only enabled slots are searched or seeded; a
       position that receives no sample for ``SEARCH_TIMEOUT`` cycles is freed.
     - ``partial``; ``acquire`` with a carrier that stops and another that starts
   * - R4
     - Carriers of one satellite at 2 MS/s and 0.5 MS/s share a frequency in
       cycles per symbol that differs by a factor of four, so one seeds the
       other 30 kHz off.
     - serious
     - Aid groups hold carriers of one satellite and one symbol rate; the
       interface states the rule.
     - ``aid`` with two groups of different rates
   * - R5
     - Under the sustained workload e0 to e8 are never empty, so waiting for a
       drained pipeline waits for ever, and an FFT mid-block reads march data.
       On exit stale seeds, dwell counts and bins drive reseeds.
     - serious
     - On MBIST start the slices ignore their lanes, finish the updates in
       flight and the FFT block, then switch the collars; on exit the contexts,
       searcher and pending seeds are cleared together.
     - ``march`` under full traffic with a carrier being searched, then
       acquisition from clean state
   * - R6
     - The kit's 32x46 model ORs writes into the array, so March C- fails at the
       first r0 after w1, an unknown write address corrupts the whole array,
       and the 128x64 model has pins that match neither its LEF nor Liberty.
     - serious
     - Own macro models true to LEF and Liberty, with masked overwrite and old
       data on read-during-write; wrapper address registers reset and load only
       on an access.
     - ``march`` on every macro and ``march`` with a stuck bit in one macro,
       reported for that macro alone; four-state run after reset
   * - R7
     - A trunk from the west pin puts column 3 120 to 150 ps after column 0, so
       the lane port registers spread 60 to 75 ps around their mean against the
       50 ps allowed.
     - serious
     - Clock to the spine centre, then a balanced two-level H-tree to the four
       column taps, at most 10 ps apart.
     - sign-off clocks check at the top and ``make clock-report-top`` on the
       routed top
   * - R8
     - A carrier that returns every 9 cycles has about 5 samples of its next
       block derotated at the old step, because sampling restarts before the
       step seed lands.
     - minor
     - Samples are dropped until the write-back reports that the step seed has
       landed.
     - ``acquire`` with a carrier at the minimum 9-cycle return
   * - R9
     - Eleven registers in series were counted as 10 cycles of latency.
     - minor
     - The latency is 11 cycles, with room for 5 more stations.
     - ``workload`` figure ``port_latency_cycles`` against its bound of 16
   * - R10
     - A synchronizer's first stage at the end of a scan segment drives both
       its second stage and a lockup latch, which fails the crossing check.
     - minor
     - Each synchronizer's stages are stitched consecutively, with no segment
       end or lockup latch after any stage but the last.
     - sign-off crossings check after scan stitching, and ``make chain-map-top``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A QPSK carrier at +0.08 cycle per symbol with a sweep from −0.1: the
       fourth power aliases 0.72 to −0.28, so the seed is −0.17, a quarter off,
       and the carrier locks with its data turning 90 degrees a symbol.
     - serious
     - Every reseed is wrapped into the Doppler window (``SEARCH_WINDOW`` ±1/8
       cycle per symbol for QPSK, ±1/4 for BPSK).
     - ``acquire``; reference model check of the seed
   * - S2
     - The only unlocked carrier is handed to the loop by the searcher, is still
       unlocked at its next update and is claimed again at once, so its loop is
       held for ever.
     - serious
     - A track seed from either source loads a settle count, and the searcher
       claims only a carrier whose settle count has run out.
     - ``aid`` with one unlocked carrier
   * - S3
     - A march starts while one slice's FFT is still busy, so good macros fail,
       and the collar select is constant in both modes, so its path is never
       timed.
     - serious
     - Each slice raises ``bist_ready`` 4 idle cycles after its collars switch
       and the march waits for all eight; ``func`` leaves the select free so its
       path is timed.
     - ``march`` under traffic with a carrier being searched; ``func`` timing
   * - S4
     - After an acknowledged MBIST start the host holds ``reg_req`` and the core
       alone is reset; the core sees the request again and repeats the write.
     - serious
     - The ``reg_clk`` side withdraws its crossing request on the acknowledge
       and holds ``reg_ack`` until ``reg_req`` falls, whatever the core does.
     - ``resets``
   * - S5
     - A position freed by an aid seed is reused while its last block is still
       in the FFT, and the block's peak seeds the new carrier or the old one.
     - serious
     - A freed position with a block in flight is cancelled: its bin updates,
       peak and seed are discarded and it is not reused until the block leaves
       the engine.
     - ``aid`` with an aid seed while the slot's block is in the engine
   * - S6
     - Two slices report a lock for two groups in the same cycle and a table
       that serves one report at a time loses one.
     - serious
     - The table keeps a frequency and a pending bit per slice for every group
       and takes all eight reports in one cycle.
     - ``aid`` with two reports in one cycle

Review of the closure changes
-----------------------------

The changes made to close both levels (outline, scan order and chain ends, the
test clock mux, the lane hold pad, the top's grid and the aid table's pending
bits) were reviewed by a reviewer who had no part in them, working cases
through the changed scripts and the routed layouts. No case broke a change.
Two findings stand.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The slice at 54% of its scan-inserted area is 10,619 um² and the top
       109,341 um², over the locked die-area goals of 9,750 and 101,400 um².
       A 9,750 um² slice leaves a 9,326 um² core, which the placed 5,480 um²
       fill to 58.8%.
     - medium
     - None in the design: the goals were taken from a placement without scan
       flops. The outline follows the specification's 54%, and both goals stay
       open with this reason.
     - sign-off ``goals`` at both levels; ``make check-floorplan``
   * - C2
     - The outline is sized for an estimate of 53.99%, and the slice places
       at 53.84%, 16 um² under the 54% bound. Logic that grows by 5.4% in
       placement instead of 5.0% fails the floorplan check with no design
       change.
     - low
     - None: the check holds the specification's bound, and such a run is
       meant to fail it and resize the outline.
     - ``make check-floorplan`` in CI

Review of the power and area changes
------------------------------------

The clock gating plan of release 1.2 was checked against four findings before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - MBIST starts under full traffic. Once the last symbol leaves e1 every stage valid is low, so
       a first register after a macro gated by its stage's valid stops, march reads are never
       captured and the collar compares the last live word. Good macros fail and faulty ones pass.
     - major
     - The first register after each macro's read data is clocked in the cycle after that
       macro's read, functional or march (``read_done`` in each wrapper).
     - the bench's ``march`` and stuck-bit ``march`` runs, on the RTL and (sign-off gatesim) on the
       synthesized and routed netlists
   * - R12
     - A block enters a delay-feedback stage of the FFT. The differences in its delay line must shift
       out in the following cycles, when the next block has usually not arrived. With the input
       valid as enable the delay line stops and stale values enter half the bins, and on MBIST entry
       the last block never drains.
     - major
     - Each stage's enable holds while an output is due, that is while a sample is still in its
       delay line, and two cycles after the last output.
     - bit-exact outputs of the bench's vector, ``sweep`` and ``peak`` runs; the ``march`` run,
       which enters MBIST with the searcher mid-block; ``make gate-activity`` on the ``sweep`` run
   * - R13
     - A searched carrier stops mid-block. With the position's registers clocked only by its
       events, its idle timer stops and never expires, so the position is lost until reset.
     - major
     - The idle counters run on the free clock, and the timeout's expiry is one of the events that
       clock the position.
     - the bench's runs in which silent carriers hold every position, stop, and a late carrier is
       acquired once the timeout has freed them
   * - R14
     - The power baseline was given as parts that add up to 42.75 mW, not the reported 42.1 mW, and
       flops by unit that add up to 5,648 of 5,735.
     - minor
     - The sign-off's groups (register files, sequential, clock, combinational) add up to
       42.1 mW with leakage inside each, so the logic's power is 12.7 mW. The 87 flops left over
       are the slice's port registers.
     - ``make power-table``, which fails where the groups do not add up to the total

Spare cells and revisions
-------------------------

These rows cover the spare cells and revision cells that release 1.4 puts into
the base layers, and the metal-only revision 2 of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - Spare cells push the slice over its utilization or outline. The slice
       core holds 5,486 um² of cells at 53.9%. Groups within 15 um of every
       cell need 31 groups (about 41 um²), which gives 54.3%. Holding 54% would
       then need a 10,678 um² die, over the 10,650 um² goal, and the top would
       pass 109,700 um². The floorplan check in CI measures before the spares
       go in, so it would not see this.
     - major
     - 20 slice groups of the smallest drives (about 24 um², every cell within
       about 18 um of a group). Utilization is held at 54% with the spares
       counted and measured with the spares in, and the die stays within its
       goal (about 10,645 um²).
     - the floorplan check and the outline goals of the release 1.4 sign-off;
       ``make spare-report`` at each level
   * - R16
     - The floorplan step removes the revision cells. It removes every cell
       that drives nothing, which is the open tie of each pair, and its tie
       repair replaces the connected ties with new ones named after their
       loads. The base would then have no second cell beside bits 8 and 9, and
       revision 2 could not be made in metal.
     - major
     - The sixteen revision cells are kept from synthesis on (``keep``, and
       ``dont_touch`` in the layout). Their count and places are checked after
       placement.
     - ``make spare-report`` at placement and in the release 1.4 run; the ECO
       stage finds the pairs by query
   * - R17
     - The frozen start is not the released base. Rebuilding the base from a
       pinned commit fails in a clone without that commit, and the ECO would be
       compared with whatever the rebuild gives.
     - major
     - ``rtl/`` and the flow stay at release 1.4. The RTL and testbench changes
       are a patch in ``eco/`` that ``make`` applies to a copy. A committed
       digest of the base placement is checked before the ECO stage runs.
     - the ECO stage, which stops on a digest difference and must be run once
       on a changed digest to show it; the release 1.5 run
   * - R18
     - The ECO's routing moves other wires. Incremental detailed routing also
       reroutes neighbouring nets and clock trunks, fixed ones included. The
       reseed count's flops share a clock leaf with the change, so that leaf
       can move. The frozen check's clock-tree comparison looks only at cells,
       places and sinks, so it passes while the slice's clock slew (53.0 of
       60 ps) and hold slack (+8.1 ps) move, and no cell may be added to repair
       them.
     - major
     - Only the ECO's nets are routed, with every other wire held. An ECO goal
       requires the rerouted nets to be exactly the ECO's nets, with no clock
       net among them.
     - the sign-off's ``nets_rerouted`` figure against the ECO's net list in
       each level's ECO configuration; slack and clock slew before and after
       in the release 1.5 record
   * - R19
     - Nothing shows the saturation. The count reaches 0xFFFF only after
       65,535 reseeds of at least 16 samples each, over a million cycles and
       beyond any testbench run. A patch that saturates at 0xFFFE, or still
       wraps, passes the testbench, the mutants and both equivalence checks.
     - major
     - A formal proof on ``crb_searcher``, the module that holds the count:
       the count holds at 0xFFFF, reset clears it from any value, and below
       0xFFFF each reseed adds exactly one.
     - the proof in ``make signoff``, which must fail on the release 1.4 RTL
   * - R20
     - The kit has no 2:1 mux cell, and its only flop with a reset also has a
       set and no scan form. The top needs the ECO slice's netlist and
       parasitics as well as its GDS and timing views, or its LVS and flat
       timing use the base slice.
     - minor
     - AO22x1 stands in for the mux in each group, and DFFHQNx1 is the spare
       flop, with any reset built from gates. The top's revision 2 sign-off
       takes the ECO slice's GDS, netlist, parasitics and timing views.
     - ``make spare-report`` (cells by type); the top's LVS, timing and flat
       timing in the release 1.5 sign-off

1.1 GHz speed grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A stage on the derotator's products moves the lane latency. The
       products (e4), sums (e5) and output register (e6) are on the symbol
       path, so a stage there puts the output register at e7, the slice
       latency at 8 cycles and port to port at 12, which a drop-in part cannot
       have.
     - serious
     - The symbol path e0 to e6 takes no stage. Only loop work that no other
       unit reads may use the spare edge. The grade needed no stage.
     - the testbench's lane latency check at 0.908 ns and at 1.0 ns; the port
       comparison with revision 2's RTL (``make sameness``)
   * - R22
     - Moving the loop's write-back moves what other units see. The aid lock
       reports, the searcher's reports and ``LOCK_STATUS`` change at the
       write-back. Delayed with the write, an aid seed for slot *s* arrives at
       *k* + 17 + *s* instead of *k* + 16 + *s* and lands a carrier period
       later, and a seed that meets an unlocking update one edge later is
       dropped. The vector cases run with the aid and the searcher off, so
       they pass.
     - serious
     - The lock decision, the new frequency and every report stay final at
       e7. Only the NCO's phase sum may move into the spare edge.
     - ``make sameness``, with the case ``sameness_aid_edge`` (seeds from
       three cycles before to three after the write-back of 14 carriers that
       lose lock)
   * - R23
     - A later write removes the margin after the context clear. The clear
       after reset and after MBIST shares the write path. With one more
       register on it, word 31 is written at the same edge as the read of the
       first symbol taken after the lane opens, and the macro returns the old
       word: an unknown context after power-up, or the context from before a
       reset.
     - serious
     - The clear keeps its edge, so the first read comes one edge after its
       last write.
     - ``make sameness``, with the case ``sameness_resets`` (slot 31 in the
       first cycle after six kinds of reset and after two marches)
   * - R24
     - A stage in the searcher moves a reseed by a whole carrier period. A
       decision is posted 63 cycles after the last sample passes e6, and the
       seed lands with the carrier's symbol at +64. One more stage lands it at
       +96, and every later block and output of that carrier moves. No vector
       case runs the searcher, and the searcher runs check ranges.
     - serious
     - A stage on the fourth-power path stands only with its cycle taken back
       on the same path.
     - ``make sameness``, with the case ``sameness_round_robin`` (32 carriers
       a lane in round robin, 1,945 reseeds); ``make check-sameness-case``,
       which must find a difference when each reseed is posted one cycle late
   * - R25
     - The testbench skips a check and does not measure its clock. Its MBIST
       handover check returns at once for a core clock other than 1.0 ns, and
       its throughput figure comes from the period argument: at 1 ps
       resolution a 0.909 ns period runs as 0.910 ns (8,791 MS/s) while the
       figure reads 8,801.
     - minor
     - The grade's core clock is 0.908 ns, whose half period is a whole
       picosecond (8,811 MS/s). The testbench runs at 0.908 ns and at 1.0 ns,
       and the handover at 0.908 ns is a case of the grade's own.
     - the testbench in the grade's sign-off at 0.908 ns and in the 1.0 GHz
       part's at 1.0 ns, where the ``march`` run's handover check now runs at
       any core period; the case ``sameness_mbist_handover``

Release runs of the 1.1 GHz grade
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - A stimulus timed by the register clock breaks the testbench's 9-cycle
       rule at another core period. The ``aid`` run gave lanes 0 and 1 a new
       schedule at a cycle that follows register writes on the 10 ns clock.
       At 0.908 ns slot 0 came back 7 and 6 core cycles after its last
       symbol, the stimulus check failed, and with it the bench, coverage,
       mutant and gate-level checks of both levels of the grade, although
       every port of the design equals revision 2's.
     - minor
     - A schedule change pauses the lane for 9 cycles before the new pattern
       starts, whatever the core period. The stimulus check stays, and the
       testbench's difference from release 1.5's is listed line by line in
       the testbench guide.
     - ``aid`` at 0.908 ns and at 1.0 ns on the RTL and both netlists, in the
       sign-off of each grade; the stimulus check, which failed on the old
       testbench at 0.908 ns in the release runs of d10606e and bcca272

Register port reset
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - A core reset cleared the register port's acknowledge synchronizer at
       once, and its fall reached the load enables of ``reg_rdata`` and of the
       held access and the next state of ``cross_req`` and ``ack_held``, which
       that reset does not clear. Near a ``reg_clk`` edge they could take
       different values: a read acknowledged with a word mixed from two
       accesses, or the next access lost or posted with a mixed address. The
       core side's request synchronizer fed its held access registers the same
       way.
     - serious
     - The core reset clears only a catch flop on the ``reg_clk`` side, which a
       two-flop synchronizer reads, and the port ignores the synchronized
       acknowledge while that shows the core in reset. The request and
       acknowledge synchronizers have no reset.
     - the top's ``crossings`` check, whose reset entry names the catch flop as
       the core reset's only destination and fails on the RTL before the fix;
       ``resets`` with the sweeps of ``reset_phase``. A zero-delay simulation
       cannot show the race itself.
