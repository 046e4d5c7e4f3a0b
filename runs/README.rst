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
