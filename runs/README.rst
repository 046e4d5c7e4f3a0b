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
