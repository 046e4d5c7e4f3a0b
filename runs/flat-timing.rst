Flat timing of the final layouts
================================

The first part is the reading of the release 1.0 layouts (commit afcaf65), which
lost 28 ps inside a slice against the slice's own sign-off. The second part
finds the cause and gives the reading after the fix.

Release 1.0 reading
-------------------

``make flat-timing`` reads both routed netlists, links the top through the
slice's netlist, annotates the top and each slice instance with its own
extracted parasitics, and times each mode at the slow and fast corners in a
session of its own. The ports are timed from the register that the top alone
picks (``scripts/port_reference.tcl``), as the sign-off does. The run was made
on the final layouts of commit afcaf65.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
   * - func
     - +14.6 ps
     - +9.2 ps
   * - mbist
     - +14.6 ps
     - +9.2 ps
   * - shift (200 MHz)
     - +944.0 ps
     - +9.2 ps

Slowest paths
-------------

Setup in func and mbist at the slow corner::

    14.6  u_slice_5/u_searcher.u_fft.g_stage[3].u_stage.g_quarter.scaled_re[8]
          -> u_slice_5/u_searcher.u_fft.g_stage[3].u_stage.out_re[15]
    14.6  u_slice_6/ (the same path)
    24.6  u_slice_6/u_searcher.u_fft.g_stage[1].u_stage.g_multiply.cosine_0[3]
          -> u_slice_6/u_searcher.u_fft.g_stage[1].u_stage.g_multiply.product_ic[27]

Setup in shift at the slow corner::

    944.0  reg_rst_n (input) -> u_reg_reset_sync.stage2
    957.1  rst_n (input)     -> u_core_reset_sync.stage2

Hold at the fast corner, in every mode::

     9.2  g_lane[2].u_output_register.out_data[3] -> g_lane[2].u_output_station.out_data[20]
     9.6  u_aid_table.group_freq[11][12] -> u_aid_table.group_freq[3][12]
    10.5  g_lane[5].u_input_register.out_data[17] -> g_lane[5].u_input_register.out_data[6]

The slowest setup path lies inside a slice's FFT stage, where the slice's own
sign-off gives 42.4 ps. The record then put the 28 ps down to the edge of the
top's tree at the slices' clock pins; the next section shows that this was
wrong. The worst hold paths of the flat reading
are the top's own; the slice's own run gives +10.3 ps inside the slice.

Where the 28 ps came from
-------------------------

The same two slice paths were timed on the release 1.0 layouts in five ways,
setup at the slow corner in ``func``, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - session
     - ``product_ic[27]`` (the slice's worst)
     - ``out_re[15]`` (flat's worst)
   * - router's timer, flat, layout's parasitics
     - +24.6 ps
     - +14.6 ps
   * - router's timer, slice alone, layout's parasitics
     - +24.6 ps
     - +36.7 ps
   * - sign-off's timer (OpenSTA), flat or alone, layout's parasitics
     - +33.8 ps
     - +120.3 ps
   * - sign-off's timer, flat or alone, the sign-off's parasitics
     - +42.4 ps
     - +123.0 ps
   * - router's timer with inputs timed one by one, flat or alone, the
       sign-off's parasitics
     - +42.4 ps
     - +123.0 ps

The clock edge at the slices' pins changes nothing inside a slice: the common
path over the top's tree is credited back in full (61.6 ps of pessimism
removed on ``out_re[15]``), and the sign-off's timer gives the same slack flat
and alone. Two things differed:

* The router's timer takes inputs of a gate that carry one signal as switching
  together, and adds their joint delay. On the full-adder carries of the FFT's
  adders that is 10 to 12 ps a stage (``report_dcalc`` on ``_51017_``, A to
  CON: 24.6 ps from the table, 11.4 ps more for inputs that switch together).
  How many such gates it finds differs between the flat and the single design,
  so the loss was not even the same in both. The sign-off's timer does not do
  this.
* The layout's own extraction reads 7 to 9 ps slower on these paths than the
  sign-off's.

Fix: flat timing now reads the parasitics that the sign-off extracted from each
level (its ``parasitics`` folder: the slow set at the slow corner, the fast one
at the fast corner), and the router's timer takes gate inputs one by one
(``tools/timing_reading.tcl``). No constraint of the slice had to change: the
specification gives every slice port, the clock included, a BUFx4 driver (a
BUFx12f on ``clk``, as the top drives it, failed the sign-off's ``sdc`` check,
run s11/slice_timing), and the clock's edge does not reach paths inside the
slice.

Agreement check
---------------

``make flat-timing`` first times the slice alone in each mode and corner and
writes its 20 worst setup and 20 worst hold paths between registers
(``scripts/slice_paths.tcl``). The flat session then times each of these paths
in each of the eight slices and fails when any differs from the slice alone by
more than 5 ps (``FLAT_AGREEMENT_PS``). Run with the layout's own parasitics
for the slices in the flat session, it failed as it should (run s11/flat_bad,
``func`` at the slow corner)::

    slice paths: 320 compared, the widest difference 7.1 ps (limit 5 ps),
    setup u_slice_3/u_searcher.u_fft.g_stage[1].u_stage.g_multiply.cosine_0[1]
    -> ...product_ic[24]: alone 50.1 ps, flat 43.0 ps
    MISS: the slice's own timing and flat timing differ by more than 5 ps

Reading after the fix (run s11/flat, development layouts of release 1.1):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
     - slice paths, widest difference
   * - func
     - +38.3 ps
     - +9.1 ps
     - 0.0 ps (320 paths at each corner)
   * - mbist
     - +38.3 ps
     - +9.1 ps
     - 0.0 ps
   * - shift (200 MHz, capture cycle included)
     - +949.8 ps
     - +9.1 ps
     - 0.0 ps

The release 1.1 figures are in the record of that release.

Commands
--------

::

    make flat-timing                                       # flat-s11, and in the release run
    # flat-bad-s11: scripts/flat_timing.tcl in the router's shell, as make flat-timing runs it
    # (layout_script in tools/tools.mk), for func at the slow corner, with
    # SLICE_SPEF set to the layout's own 6_final.spef; it fails, as it should

The five readings of the table above were one-off sessions on the release 1.0
layouts (the router's timer and OpenSTA's ``sta``), not kept in the project.
