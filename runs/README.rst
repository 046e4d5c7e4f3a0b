Runs
====

Each row is one run of a level through the flow or the sign-off command. The
record named in the last column gives the cause and the next fix. Slack is at
the slow corner for setup and the fast corner for hold, in ps, with 5% OCV;
figures before the clock tree use ideal clocks. Area is the cell area without
fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um²)
     - commit
     - record
   * - synth-16
     - slice
     - synthesis
     - +7 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,827
     - 428950f
     - synth-fft-points
   * - synth-32
     - slice
     - synthesis
     - +7 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,999
     - 30e84bd
     - synth-fft-points
   * - place-1
     - slice
     - global placement
     - +35.9
     - 0
     - −18.2
     - n/a
     - n/a
     - see record
     - 18a9863
     - place-first
   * - place-1
     - top
     - global placement
     - +227
     - 0
     - −5.6
     - n/a
     - n/a
     - see record
     - 18a9863
     - place-first
   * - signoff-1
     - slice
     - sign-off, 7 checks fail
     - +37.3
     - 0
     - +16.2
     - 0
     - 0
     - 5,214
     - 9725bfe
     - slice-first-signoff
   * - signoff-2
     - slice
     - sign-off, 2 bench checks fail
     - +41.8
     - 0
     - +16.1
     - 0
     - 0
     - 5,207
     - 9725bfe
     - slice-first-signoff
   * - signoff-3
     - slice
     - sign-off, 2 bench checks fail
     - +41.8
     - 0
     - +16.1
     - 0
     - 0
     - 5,207
     - 9725bfe
     - slice-first-signoff
   * - signoff-1
     - top
     - sign-off, 8 checks fail
     - +78.2
     - 0
     - +10.2
     - 4, free tracks
     - 0 (router), 4 deck rules
     - 2,816
     - 9725bfe
     - top-first-pass
   * - signoff-2
     - top
     - timing, layout and logic, equiv and rtl fail
     - +61.7
     - 0
     - +6.4
     - 1, free tracks
     - 0 (router), deck not run
     - 2,825
     - 9725bfe
     - top-first-pass
   * - signoff-3
     - top
     - whole sign-off, OPEN (25 passed; equiv, rtl, drc, levels, record open)
     - +61.7
     - 0
     - +6.4
     - 1, free tracks
     - 0 (router), 4,248 deck markers
     - 2,825
     - 9725bfe
     - top-first-pass
   * - signoff-4
     - slice
     - whole sign-off, SIGNOFF PASS (28 passed)
     - +41.8
     - 0
     - +16.1
     - 0
     - 0
     - 5,207
     - 9725bfe
     - slice-first-signoff
   * - closure-1
     - slice
     - routed, 242 router violations at the bin register file's pins
     - +30.6 (tree)
     - 0
     - +10.0 (tree)
     - 0
     - 242 (router)
     - 5,739 with macros
     - 884da2e, before the macro fix
     - outline-54
   * - closure-2
     - slice
     - GDS, hold buffers 2,319 (5,921 before)
     - see signoff-5
     - 0
     - see signoff-5
     - 0
     - 0 (router)
     - 4,933
     - 884da2e
     - hold-repair
   * - signoff-5
     - slice
     - whole sign-off, 27 passed; goals and record fail
     - +35.6
     - 0
     - +7.2
     - 0
     - 0
     - 4,933
     - 884da2e
     - outline-54
   * - top-bench
     - top
     - bench, coverage and mutants on the RTL change, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1fbe9c0
     - top-logic-checks
   * - top-eq
     - top
     - equiv passes; rtl passes all but a pending row to remove
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 884da2e
     - top-logic-checks
   * - tree-a
     - top
     - routed, tap skew 17.9 ps with BUFx24 in the west half
     - n/a
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - 884da2e, before the tree fix
     - clock-mux-lockup
   * - closure-6
     - top
     - routed, tap skew 2.0 ps; flat timing met in all modes
     - +14.6 (flat)
     - 0
     - +6.9 (flat)
     - 0
     - 0 (router)
     - n/a
     - 4f8edc7
     - clock-mux-lockup
   * - slice-layout-5
     - slice
     - drc, lvs, ir and grid pass on the register-file GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 4f8edc7
     - top-drc
   * - signoff-6
     - slice
     - whole sign-off with --record, OPEN (27 passed; goals open)
     - +42.4
     - 0
     - +10.3
     - 0
     - 0
     - 4,926
     - 4f8edc7
     - outline-54
   * - top-drc
     - top
     - drc only: M6.W.2, M7.W.2 and M4.W.3 gone; 260 M4.S.2 at the register files' drawn pins
     - n/a
     - n/a
     - n/a
     - n/a
     - 260 deck markers in one rule
     - n/a
     - 4f8edc7
     - top-drc
   * - top-whole-6
     - top
     - whole sign-off, stopped in drc once the register-file stand-in changed; 24 checks had passed
     - n/a
     - 0
     - n/a
     - 0
     - not finished
     - n/a
     - 630a900
     - top-drc
   * - signoff-7
     - slice
     - whole sign-off on the rails-only stand-in: lvs fails (720 open nets), goals open
     - +42.4
     - 0
     - +10.3
     - 0
     - 0
     - 4,926
     - 630a900
     - top-drc
   * - signoff-8
     - slice
     - whole sign-off with --record, OPEN (27 passed; goals open)
     - +42.4
     - 0
     - +10.3
     - 0
     - 0
     - 4,926
     - 282e0b3
     - outline-54
   * - top-whole-7
     - top
     - whole sign-off, stopped: grid fails, the edge cleanup had removed the supply pins
     - n/a
     - 0
     - n/a
     - 0
     - not finished
     - n/a
     - 630a900
     - top-drc
   * - top-whole-8
     - top
     - whole sign-off, stopped: IR drop 10.1% once the router's edge straps were removed
     - met
     - 0
     - met
     - 0
     - not finished
     - n/a
     - 282e0b3
     - top-drc
   * - top-whole-9
     - top
     - whole sign-off with --record: 26 passed; drc fails (112 markers in two rules at the register files' pins); levels and goals open
     - +171.8
     - 0
     - +9.0
     - 0
     - 0 (router), 112 deck markers
     - 2,704
     - afcaf65
     - top-drc
   * - release-1.0
     - slice
     - release sign-off from a clean clone: 28 passed; goals fail (pending)
     - +42.4
     - 0
     - +10.3
     - 0
     - 0
     - 4,926
     - b214f54
     - release-1.0
   * - release-1.0
     - top
     - release sign-off from a clean clone: 27 passed; drc, levels and goals fail (pending)
     - +171.8
     - 0
     - +9.0
     - 0
     - 0 (router), 112 deck markers
     - 2,704
     - b214f54
     - release-1.0
   * - slice-timing-s11
     - slice
     - --only timing: sdc fails (a BUFx12f driver on clk, the specification has BUFx4; no port entry for scan_en in shift)
     - +34.2
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
     - 977744b (before it)
     - capture-clock-slew
   * - slice-tdl-s11
     - slice
     - --only timing,drc,lvs: all pass, register files as black boxes
     - +38.0
     - 0
     - +10.5
     - 0
     - 0
     - n/a
     - 977744b
     - capture-clock-slew
   * - top-drc-s11
     - top
     - --only drc on the black-box slices: 32 M4.S.2 markers, all inside register-file pins
     - n/a
     - n/a
     - n/a
     - n/a
     - 32 deck markers
     - n/a
     - 4c7c841
     - top-drc
   * - top-timing-s11
     - top
     - --only timing: all pass, capture cycle and clock slew target
     - +143.1
     - 0
     - +9.1
     - n/a
     - n/a
     - n/a
     - 977744b
     - capture-clock-slew
   * - flat-s11
     - top
     - flat timing, sign-off parasitics and gate timing: met; slice paths agree to 0.0 ps
     - +38.3
     - 0
     - +9.1
     - n/a
     - n/a
     - n/a
     - ad9a7aa
     - flat-timing
   * - flat-bad-s11
     - top
     - flat timing with the layout's own slice parasitics: agreement check fails (7.1 ps), as it should
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ad9a7aa
     - flat-timing
   * - top-drc2-s11
     - top
     - --only drc after the vias by the pins were removed: no marker; stale pending rows fail
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 09557db
     - top-drc
   * - slice-whole-s11
     - slice
     - whole: 27 passed; goals (stale pending row) and record (figures of the new constraints) fail
     - +38.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,875
     - 09557db
     - capture-clock-slew
   * - slice-record-s11
     - slice
     - whole with --record: SIGNOFF PASS, 28 passed
     - +38.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,875
     - d712c31
     - top-drc
   * - slice-drc-seeds-s11
     - slice
     - --only drc with --seed 1 to 4: all pass (86 of 110 windows with the default draw)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - d712c31
     - top-drc
   * - top-record-s11
     - top
     - whole with --record: SIGNOFF PASS, 29 passed
     - +143.1
     - 0
     - +9.1
     - 0
     - 0
     - 2,708
     - 37a69b2
     - top-drc
   * - top-drc-seed1-s11
     - top
     - --only drc with --seed 1: pass (349 of 1,128 windows with the default draw)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 37a69b2
     - top-drc
   * - release-1.1
     - slice
     - release sign-off from a clean clone: SIGNOFF PASS, 29 passed
     - +38.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,875
     - 08a34c0
     - release-1.1
   * - release-1.1
     - top
     - release sign-off from a clean clone: SIGNOFF PASS, 30 passed
     - +143.1
     - 0
     - +9.1
     - 0
     - 0
     - 2,708
     - 08a34c0
     - release-1.1
   * - s12/bench
     - top
     - held bench of release 1.1 on the gated RTL: 12 runs pass, vector cases bit-exact
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 659fb0b
     - clock-gates
   * - s12/gates
     - slice
     - clock gate check on the workload, sweep, resets, march, aid, handover, peak and acquire: no miss (3de900c: up to 24,607)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 659fb0b
     - clock-gates
   * - s12/slice-timing
     - slice
     - --only timing,power on the first gated layout: pass; power 18.9 mW (release 1.1: 42.1); 683 hold buffers
     - +48.0
     - 0
     - +9.3
     - 0
     - n/a
     - n/a
     - 4e1080c
     - power, hold-buffers
   * - s12/top-gates-tap
     - top
     - tree step only: aid table's gates on the column taps, 5,066 hold buffers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3de900c
     - hold-buffers
   * - s12/top-gates-branch
     - top
     - routed; gates on the H-tree's branches: 3,587 hold buffers
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 476051b
     - hold-buffers
   * - s12/top-lane-tap
     - top
     - routed; lane input registers on taps of their own: 2,924 hold buffers
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 476051b
     - hold-buffers
   * - s12/release-trial
     - both
     - release run from a clean clone of 57ce794: slice FAIL (mutants 25 of 30, die 10,672 um², record), top FAIL (mutants control 12 of 20, goals, levels, record); the slice's chain map and shift failed on lockup latches
     - +35.6 (slice)
     - 0
     - +10.3 (slice)
     - 0
     - 0
     - n/a
     - 57ce794
     - release-1.2
   * - s12/top-lane-tap30
     - top
     - routed; lane taps fed 30 ps ahead: 1,307 to 1,801 hold buffers over four runs
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 8a20019
     - hold-buffers
   * - s12/top-lane-spine
     - top
     - --only timing: input registers in the spine, repair after global routing timed with placement estimates: 936 hold buffers; clocks (port skew 62 ps) and electrical (one slew 326 ps) fail
     - n/a
     - n/a
     - pass
     - 0
     - n/a
     - n/a
     - 8a20019
     - hold-buffers
   * - s12/mutants-p4
     - slice
     - --only mutants with patience 4: 25 of 29 and 17 of 20 (mutant 7 proved)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8a20019
     - mutants-control
   * - s12/top-mutants-p4
     - top
     - --only mutants with patience 4: control 12 of 20, no proof finished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8a20019
     - mutants-control
   * - s12/top-shift-placement
     - top
     - --only timing: every repair timed with placement estimates, and the routed repair: 940 hold buffers; a scan input misses hold by 2.5 ps (SS), then by 13 ps (FF) with the constraints read again
     - n/a
     - n/a
     - -13.1
     - 0
     - n/a
     - n/a
     - 8a20019
     - hold-buffers
   * - s12/slice-record-p4
     - slice
     - whole run with --record and patience 4: FAIL, mutants 25 of 30 (the proof of 7 undecided beside other jobs)
     - +48.4
     - 0
     - +8.6
     - 0
     - 0
     - 4,799
     - 9808d6a
     - mutants-control
   * - s12/slice-repeaters
     - slice
     - register-file gates through one repeater from the root: clock report passes, 1,028 hold buffers; from the clock port and the root: 942
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 58ea588
     - hold-buffers
   * - s12/slice-record
     - slice
     - whole run with --record: SIGNOFF PASS, 28 passed; mutants 26 of 30 and 17 of 20
     - +60.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,836
     - 58ea588
     - power
   * - s12/top-record
     - top
     - whole run with --record: SIGNOFF OPEN, 28 passed, open: mutants (control 12 of 20, tb/pending); 2,013 hold buffers
     - +115.3
     - 0
     - +10.2
     - 0
     - 0
     - n/a
     - 58ea588
     - power, hold-buffers, mutants-control
   * - release-1.2
     - slice
     - release sign-off from a clean clone of ada050f: SIGNOFF FAIL, 28 passed, mutants 25 of 30 (tb/pending)
     - +60.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,836
     - ada050f
     - release-1.2
   * - release-1.2
     - top
     - release sign-off: SIGNOFF FAIL, 28 passed; levels (the slice's verdict) and mutants control 12 of 20 (tb/pending); every own check passed
     - +115.3
     - 0
     - +10.2
     - 0
     - 0
     - n/a
     - ada050f
     - release-1.2
   * - s12/ci
     - both
     - .ci/run from a fresh clone of ada050f with an empty environment: passed in 23 min 42 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ada050f
     - release-1.2
   * - s12/slice-drc-seeds
     - slice
     - --only drc with --seed 1 to 31 on the final layout: all pass; with the default draw 105 of 110 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ada050f
     - drc-draws-1.2
   * - s12/top-drc-seeds
     - top
     - --only drc with --seed 1 to 3 on the final layout: all pass; with the default draw 548 of 1,128 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ada050f
     - drc-draws-1.2
   * - s12/slice-drc-stand-in
     - slice
     - make drc-stand-in-slice on the 5 windows no draw reached: PASS, 0 judged markers; its bad case fails
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 4f5c75a
     - drc-draws-1.2
   * - s13/slice-acquisition
     - slice
     - --only power,ir on the sweep run's activity: 25.42 mW (workload 18.99), IR 0.61% VDD, 0.51% VSS (share 0.8%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8d992db
     - acquisition-power
   * - s13/slice-acquisition-whole
     - slice
     - whole run on the sweep run's activity, for the top's power: SIGNOFF FAIL (record: power 25.42 against 18.99 recorded; mutants of the release 1.2 bench open), every other check passed
     - +60.9
     - 0
     - +8.1
     - n/a
     - 0
     - 4836
     - 8d992db
     - acquisition-power
   * - s13/top-acquisition
     - top
     - --only power,ir on the sweep run's activity with s13/slice-acquisition-whole in build/signoff: 211.85 mW (workload 160.02), IR 1.13% VDD, 1.17% VSS (share 2.2%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - aa8c13f
     - acquisition-power
   * - s13/ci
     - both
     - .ci/run from a fresh clone, empty environment, quiet machine: passed in 16 min 35 s; mutants slice 26/30 and 19/20 (327 s), top 27/30 and 16/20 (558 s), side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - de58fc7
     - mutants-control
   * - s13/release
     - both
     - release sign-off from a clean clone of a971214: SIGNOFF PASS at both levels (slice 29, top 30 checks), mutants slice 26/30 and 19/20, top 27/30 and 16/20; every own check passed; 67 min 9 s
     - +60.9 / +115.3
     - 0
     - +8.1 / +10.2
     - n/a
     - 0
     - 4836 / 2686
     - a971214
     - release-1.3
   * - s13/ci-2
     - both
     - .ci/run from a fresh clone, empty environment, quiet machine: passed in 19 min 13 s; mutants slice 406 s, top 620 s, side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 96e9b97
     - mutants-control
   * - s14/slice-tall
     - slice
     - layout with a core one row taller for the spares: routing left a short and five spacing faults at two u_bin_mem pins (RCX-0577 at the final report)
     - n/a
     - n/a
     - n/a
     - 0
     - 6
     - n/a
     - e5a66c5
     - release-1.4
   * - s14/slice-sinks
     - slice
     - layout with the spare flops as sinks of the tree builder: make clock-report-slice 65.7 ps of slew at the slow corner, 2 pins over 60 ps
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - e2d209c
     - release-1.4
   * - s14/slice-hung
     - slice
     - spare flops hung on the nearest leaf after the tree: root net with the four register-file feeds and two leaves at 63 to 64 ps (slow)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 4e18cf9
     - release-1.4
   * - s14/slice-record
     - slice
     - whole sign-off --record of the release 1.4 slice: SIGNOFF PASS, 28 checks; mutants 26/30 and 19/20
     - +37.1
     - 0
     - +8.7
     - 0
     - 0
     - 4,882
     - 352b8c6
     - release-1.4
   * - s14/top-record
     - top
     - whole sign-off --record of the release 1.4 top: failed crossings only (scan_lockup_1_1 to u_slice_0.scan_in unlisted); --only crossings passed after the entry was widened
     - +100.0
     - 0
     - +1.3
     - 0
     - 0
     - 2,715
     - e8630e4
     - release-1.4
   * - s15/slice-eco-dev
     - slice
     - first sign-off of the ECO slice: frozen and rtl passed, nets_rerouted 7; the bench did not build from the patched copy (include folder not redirected)
     - +37.1
     - 0
     - +8.7
     - 0
     - 0
     - 4,882
     - fbbc4f9
     - release-1.5
   * - s15/slice-eco-record
     - slice
     - whole sign-off --record of the ECO slice: SIGNOFF PASS, 29 checks, frozen 6 of 6, 0 cells added, removed, resized or moved, 7 nets rerouted
     - +37.1
     - 0
     - +8.7
     - 0
     - 0
     - 4,882
     - eb9c3e7
     - release-1.5
   * - s15/top-eco-record
     - top
     - --record of the ECO top with the bench, size, layout, power, timing, frozen, levels and goals checks: nets_rerouted 2 against the goal of 4, which counted the two wireless nets; goal set to 2
     - +100.0
     - 0
     - +1.3
     - 0
     - 0
     - 2,715
     - 77e7cf8
     - release-1.5
   * - s14/release
     - both
     - release sign-off from a clean clone of aa1dd57: SIGNOFF PASS at both levels (slice 29, top 30 checks), record passed, DEFs equal to the development build's and to the digests; every own check passed; 74 min 23 s
     - +37.1 / +100.0
     - 0
     - +8.7 / +1.3
     - n/a
     - 0
     - 4,882 / 2,715
     - aa1dd57
     - release-1.4
   * - s15/ci
     - both
     - .ci/run from a fresh clone of 30ed50c, empty environment, while both release runs used the machine: passed in 19 min 55 s; bench, coverage and mutants of revision 2: slice 26/30 and 19/20 (468 s), top 27/30 and 16/20 (715 s), side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30ed50c
     - release-1.5
   * - s15/release
     - both
     - release sign-off of revision 2 from a clean clone of bae5669: SIGNOFF PASS at both ECO levels (slice 30, top 31 checks), frozen 0 changes, 0 cells added, removed, resized or moved, nets rerouted 7 and 2; every own step passed but eco-proof (no make rule for the base database), which passed in the same clone after cd95171; 91 min 57 s
     - +37.1 / +100.0
     - 0
     - +8.7 / +1.3
     - n/a
     - 0
     - 4,882 / 2,715
     - bae5669
     - release-1.5
   * - s14/slice-acquisition
     - slice
     - --only power,ir on the sweep run of the release 1.4 layout (development build): 25.39 mW (workload 18.96), IR 0.61% VDD, 0.50% VSS (share 0.8%); make acquisition-power stopped at its table, build/signoff/crb_slice then holding the revision 2 run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b141605
     - release-1.4
   * - s15/release-b
     - both
     - release run of revision 2 from a clean clone of b141605: every step passed up to the top's sign-off (reseed proof and case, eco-proof, base timing, SIGNOFF PASS crb_slice_eco with 30 checks, slice clock, chain, shift and spare reports); stopped at 07:03 UTC during the top's sign-off, for time
     - +37.1 / n/a
     - 0
     - +8.7 / n/a
     - n/a
     - n/a
     - 4,882 / n/a
     - b141605
     - release-1.5
   * - g16/placed
     - both
     - first run of the 1.1 GHz grade: synthesis and placement of revision 2's RTL at 0.908 ns (runs/grade-first-run.rst); slice placed +7.4 ps at ideal clocks, top +66.5 ps but for scan-only paths timed on ideal clocks
     - +7.4 / +66.5
     - 0
     - -11.6 / n/a
     - n/a
     - n/a
     - n/a
     - 009fe07
     - grade-first-run
   * - g16/top-route-1
     - top
     - first routed top at 0.908 ns, --only timing,electrical: setup -27.9 ps on 2 endpoints, the register port's read with six hold buffers from the repairs on estimates; the repair on the routes timed them without wires
     - -27.9
     - -36.0
     - n/a
     - 0
     - n/a
     - n/a
     - 009fe07
     - grade-first-run
   * - g16/top-route-3
     - top
     - routes timed with their extraction in the repair on the routes, setup margin 40 ps on the tree: --only timing passed, setup +17.5 ps, hold +13.5 ps
     - +17.5
     - 0
     - +13.5
     - 0
     - n/a
     - n/a
     - 0a8ae10
     - grade-first-run
   * - g16/slice-dev
     - slice
     - first whole sign-off of the grade's slice (development): SIGNOFF OPEN, 24 passed, the bench's aid run at 0.908 ns open with coverage, mutants and gatesim; the project's clock report failed at 63.5 ps (all four register-file feeds on the root's BUFx16f, since sized to a BUFx24) and the floorplan check at 54.5% (core since 24 sites wider)
     - +31.9
     - 0
     - +8.9
     - 0
     - 0
     - 4,921
     - 7796189
     - release-1.6
   * - g16/record
     - both
     - --record runs of the final layouts with the bench, size, placement, routing, power, slack, constrained, exceptions (and drc at the slice, levels at the top) checks, for the record rows of the grade's configurations
     - +36.3 / +58.2
     - 0
     - +10.3 / +11.8
     - 0
     - 0
     - 4,921 / 2,758
     - 2e435dc
     - release-1.6
   * - g16/slice-drc-draws
     - slice
     - --only drc --seed 1 to 4 of the final slice (DEF equal to the release's): all passed; with the default draw 85 of the 110 windows drawn, 25 never (runs/drc-windows/crb_slice.txt); 1,059 to 1,123 s a draw at -j 2
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 2e435dc
     - release-1.6
   * - g16/release
     - both
     - release sign-off from a clean clone of 510ad9f: SIGNOFF FAIL at both levels, 25 checks passed at each, record passed; failed only the held bench's aid run at 0.908 ns with coverage, mutants, gatesim and the top's levels; own steps failed: the DRC stand-in (latch-up markers of too small clips, mended in b5fb164) and the top's spare reach (27.7 um); bench-1000, proofs, sameness and the rest passed; DEFs equal to the development build's; 135 min 12 s
     - +36.3 / +58.2
     - 0
     - +10.3 / +11.8
     - n/a
     - 0
     - 4,921 / 2,758
     - 510ad9f
     - release-1.6
   * - g16/sweep
     - both
     - development build (DEFs equal to the release's): whole slice sign-off on the sweep run (power 27.39 mW, IR 0.65%), then the top's power and ir with each slice at that run's power: 228.47 mW, IR 1.20% VDD and 1.29% VSS (share 2.2%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 510ad9f
     - release-1.6
   * - g16/ci
     - both
     - .ci/run from a fresh clone of f877089, empty environment, beside the release run and the sweep runs: passed in 25 min 46 s (over the 20-minute target); mutants at 1.0 ns slice 804 s, top 1,083 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - f877089
     - release-1.6
   * - g16/ci-2
     - both
     - .ci/run from a fresh clone of 7dd85b4 with build/ a folder inside the clone, empty environment, beside the top's flow, its timing and layout sign-off and two DRC draws: passed in about 20 min 30 s; the reseed proof's bad case now rebuilds revision 1 there (it had proved revision 2's searcher and failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7dd85b4
     - release-1.6
   * - g16/top-spares
     - top
     - flow from placement with station cells over a slice held to the spare reach at each near edge: 40 groups, 21.5 um farthest on the routed top (27.7 um before); --only timing,layout: 14 passed, worst setup u_reg_core.access_addr[2] to cross_rdata[7]; 1,962 hold buffers (2,199 before); slice DEF unchanged (490f1a88), top DEF 920405ab
     - +22.6
     - 0
     - +13.6
     - 0
     - 0
     - 2,752
     - 979e853
     - release-1.6
   * - g16/slice-drc-draws-2
     - slice
     - --only drc --seed 5 to 8 of the final slice: all passed; with the default draw and seeds 1 to 4, 97 of the 110 windows drawn, 13 never (11 on the west and east edges), which the stand-in then checked with no judged marker in 9 min 36 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 994ee4e
     - release-1.6
   * - g16/ci-3
     - both
     - .ci/run from a fresh clone of b417645, empty environment, with the proofs, sameness, the slice's flow and the early sign-offs beside the mutant runs at 1.0 ns, while the release run of d10606e shared the machine: passed in 875 s (14 min 35 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b417645
     - release-1.6
   * - g16/release-2
     - both
     - release sign-off from a clean clone of d10606e: SIGNOFF FAIL at both levels, 25 checks passed at each, record passed; failed only the held bench's aid run at 0.908 ns with coverage, mutants, gatesim and the top's levels; every own step passed (DRC stand-in on 13 windows, top spare reach 21.5 um, sweep IR of the top 1.20% / 1.29% with each slice at 27.39 mW, bench-1000 with mutants slice 27/30 19/20 and top 27/30 16/20, sameness 16/16); DEFs equal to the development build's; 106 min 56 s
     - +36.3 / +22.6
     - 0
     - +10.3 / +13.6
     - n/a
     - 0
     - 4,921 / 2,752
     - d10606e
     - release-1.6
   * - g16/ci-4
     - both
     - .ci/run from a fresh clone of 5777272, empty environment, on a quiet machine: passed in 557 s (9 min 17 s); the grade's runs 103 s, the early sign-offs from 174 to 409 s, the mutant runs at 1.0 ns to 557 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5777272
     - release-1.6
   * - rp/crossings-before
     - top
     - --only crossings on the routed top of 9384ccf (the RTL before the register port's reset mend) with the core reset's crossing entry narrowed to the catch flop: FAIL, 10 of 13 items; u_core_reset_sync.stage2 to u_reg_port.u_ack_sync.stage2 unlisted in func and mbist, the entry matches nothing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 9384ccf
     - register-port-reset
   * - rp/top-flow
     - top
     - flow of the mended RTL (8151c11) from synthesis, slice unchanged (DEF 490f1a88); --only crossings: pass, 13 of 13; --only timing,layout: 12 passed, power and ir waiting for the slice's run; 2,203 hold buffers (204 at the register port); 3,236 top flops in the chains; SLVT 3.6%
     - +37.8
     - 0
     - +13.2
     - 0
     - 0
     - 2,754
     - 0b0fd53
     - register-port-reset
   * - rp/slice-record
     - slice
     - whole sign-off --record with the reset_phase sweeps and the test-mode back-to-back accesses in the bench's resets run: SIGNOFF OPEN, 24 passed, open only the bench's aid run at 0.908 ns with coverage, mutants and gatesim (pending rows); runs/signoff.csv unchanged
     - +36.3
     - 0
     - +10.3
     - n/a
     - 0
     - 4,921
     - 400f898
     - register-port-reset
   * - rp/flat
     - both
     - make flat-timing on the mended top and the slice, with the top's parasitics of its --only timing,layout run: pass in every mode, slice paths within 0.0 ps of the slice alone
     - +36.3
     - 0
     - +10.3
     - n/a
     - n/a
     - n/a
     - 400f898
     - register-port-reset
   * - rp/top-record
     - top
     - --only bench,size,placement,routing,power,slack,constrained,exceptions,levels --record on the mended top: 7 passed, open the bench's aid run and levels (the slice's run is OPEN); 18 figures written to runs/signoff.csv; then --only power,ir: pass, 174.38 mW, IR 0.97%
     - +37.8
     - 0
     - +13.2
     - n/a
     - 0
     - 2,754
     - 400f898
     - register-port-reset
   * - rp/ci
     - both
     - .ci/run from a fresh clone of bcca272, empty environment, beside a layout build of release 1.5's top: passed in 1,181 s (19 min 41 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bcca272
     - register-port-reset
   * - rp/release
     - both
     - release sign-off from a clean clone of bcca272: SIGNOFF FAIL at both levels, 25 checks passed at each, record passed; failed the bench's aid run at 0.908 ns with coverage, mutants, gatesim and the top's levels, and the own clock report of the top (spare_g02_dff_0/CLK at 60.0 ps); every other own step passed (bench-1000 mutants slice 26/30 19/20, top 27/30 16/20; sameness 16/16; top sweep IR 1.29%); DEFs equal to the development build's; 189 min 31 s beside other runs
     - +36.3 / +37.8
     - 0
     - +10.3 / +13.2
     - n/a
     - 0
     - 4,921 / 2,754
     - bcca272
     - release-1.7
   * - rp/spare-repeaters
     - top
     - top from its clock tree with a repeater for each spare flop more than 30 um (4) or 40 um (3) from its leaf buffer: clock report 55.7 / 48.5 ps, but --only slack failed (setup -31.3 / -7.7 ps at scan_in[5] to u_reg_port.reg_rdata[6]/SI in func, hold -1.2 / -2.6 ps at reg_wdata to u_reg_port.cross_wdata in shift); not kept
     - -31.3 / -7.7
     - n/a
     - -1.2 / -2.6
     - 0
     - 0
     - n/a
     - 70553a1
     - register-port-reset
   * - rp/ci-2
     - both
     - .ci/run from a fresh clone of 70553a1, empty environment, while the release run of bcca272 shared the machine: passed in 1,051 s (17 min 31 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70553a1
     - register-port-reset
   * - p1/period
     - both
     - 1.1 GHz grade rebuilt from synthesis with the core period taken from CORE_PERIOD_PS (908): slice and top DEFs MD5-equal to release 1.7's (490f1a88, 9337d01c)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - bce4c36
     - part-1000
   * - p1/top
     - top
     - 1.0 GHz part: release 1.5's slice rebuilt at bae5669, top laid out at 1.0 ns on it (3 min 15 s); --only timing,layout: slack 63 of 63, power and ir stopped for want of the slice's run
     - +89.1
     - 0
     - +11.1
     - 0
     - 0
     - 2,751
     - cefd505
     - part-1000
   * - p1/slice-signoff
     - slice
     - 1.0 GHz part: whole sign-off of release 1.5's slice with signoff/crb_slice.toml: SIGNOFF PASS, 29 checks, record passed (the bench's files changed during its mutant and gate-level runs, to those of 2a337f4 to ef3c936)
     - +37.1
     - 0
     - +8.7
     - n/a
     - 0
     - 4,882
     - cefd505
     - part-1000
   * - p1/gatesim
     - both
     - 1.1 GHz grade, --only gatesim on each level with the mended bench: the aid runs pass on the synthesized and final netlists, and only the stale pending rows fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 178014a
     - part-1000
   * - p1/crossings
     - top
     - --only crossings on both tops with the scan-only lockup entry of each configuration's own layout: PASS, 13 of 13 items, at both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8bb7249
     - part-1000
   * - p1/checks
     - both
     - 1.0 GHz part's own checks: slice clock report 55.7 ps, top clock report 46.3 ps, shift of 24 chains, spare report (44 groups, 21.2 um), flat timing (setup +37.0 ps, hold +8.7 ps, slice paths within 0.0 ps), hold buffers 1,088 / 2,188: all passed but the hold-buffer targets
     - +37.0 (flat)
     - 0
     - +8.7 (flat)
     - n/a
     - n/a
     - n/a
     - 8bb7249
     - part-1000
   * - p1/top-signoff
     - top
     - 1.0 GHz part: whole sign-off with --record: SIGNOFF FAIL, 28 passed (drc, lvs, gatesim 24/24, mutants 27/30 16/20, levels, goals; power 159.96 mW, IR 0.89%), failed only crossings on the grade's lockup list (mended in 8bb7249); figures written to runs/signoff.csv; 57 min 13 s
     - +89.1
     - 0
     - +11.1
     - 0
     - 0
     - 2,751
     - cefd505
     - part-1000
   * - p1/drc-seeds
     - slice
     - 1.1 GHz grade's slice, --only drc --seed 9 and 10: pass, 54 windows drawn together, one of the 13 never drawn before (column 10, row 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 8bb7249
     - part-1000
   * - p1/ci
     - both
     - .ci/run from a fresh clone of 63fea33, empty environment, beside the release run: passed in 1,285 s (21 min 25 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63fea33
     - part-1000
   * - p1/release
     - both
     - release sign-off from a clean clone of 63fea33 (256 min): SIGNOFF PASS crb_slice_1100mhz (29), crb_top_1100mhz (30), crb_slice (29) and crb_top (30); the grade's own top clock report failed (60.0 ps), every other own step passed; part top setup +89.1 ps, hold +11.1 ps
     - +36.3 / +37.8
     - 0
     - +10.3 / +13.2
     - n/a
     - 0
     - n/a
     - 63fea33
     - release-1.8
   * - ce/drc-seeds
     - slice
     - 1.1 GHz grade's slice, --only drc --seed 11 and 12: pass; with seeds 9 to 12, 5 of the 13 windows never drawn before are drawn, 8 on the west and east edges stay
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - cc98470
     - drc-windows/crb_slice_seeds_9_12.txt
   * - ce/m99-bench
     - both
     - testbench with the handover report placed from slice 1's lane: --only bench on all four configurations pass (16 of 16 at both tops, 14 of 14 at both slices); CI's top mutants at 0.908 ns catch mutant 99 by handover (control 16 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68375e7
     - mutants-control
   * - ce/route
     - top
     - 1.1 GHz grade's top routed again (DEF 9337d01c again), then the clock driver ECO: leaf buffer BUFx4 to BUFx5, 2 nets routed again, 20,372 others unchanged; own clock report 47.9 ps (was 60.0); part's top unchanged (c10aa9d3)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 19ef78c
     - clock-eco
   * - ce/top-signoff-1
     - top
     - whole sign-off after the ECO on a stale slice run of the development build: SIGNOFF FAIL, 28 passed, levels and the power record failed for want of the slice's run on its current GDS; 74 min
     - +35.1
     - 0
     - +13.2
     - 0
     - 0
     - 2,754
     - 19ef78c
     - clock-eco
   * - ce/slice-signoff
     - slice
     - 1.1 GHz grade's slice, whole sign-off with the new testbench: SIGNOFF PASS, 29 checks, record passed; 35 min
     - +36.3
     - 0
     - +10.3
     - n/a
     - 0
     - 4,921
     - 19ef78c
     - clock-eco
   * - ce/top-signoff-2
     - top
     - 1.1 GHz grade's top with the ECO, whole sign-off: SIGNOFF PASS, 30 checks, record passed, mutants 27 of 30 and 16 of 20, clock slew 35.5 ps; then flat timing (+36.3 / +10.3 ps), spare report, hold buffers (2,203), clock report (47.9 ps), views and picture; 66 min
     - +35.1
     - 0
     - +13.2
     - 0
     - 0
     - 2,754
     - 19ef78c
     - clock-eco
   * - ce/ci
     - both
     - .ci/run from a fresh clone of 19ef78c, empty environment: passed in 1,226 s (20 min 26 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19ef78c
     - clock-eco
   * - ce/ci-2
     - both
     - .ci/run from a fresh clone of dee6a09, empty environment: passed in 1,174 s (19 min 34 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - dee6a09
     - clock-eco
