Register-file activity checks
============================

Six survivors of the release 1.2 sign-off act around the register files and show at no lane,
register or reset port: top mutants 95 and 105 and slice mutants 2, 7, 12 and 27. Four of them
add reads or writes that no output uses. The testbench can bind a checker to both macro modules, which
judges the enables and addresses at each macro's own clock edge against two access rules that the
specification now states (*Chetwynd-CRB specification*, *Clocks, resets and modes*): a word is
written between any two reads of it, and a slice's symbol and bin memories stay idle from a core
reset until its searcher is enabled or a march starts. The design was not changed. The sign-off's
design check does not allow a bench to bind into the design, so the checker is built only for the
project's own check ``make regfile-activity`` (last section), and the counts below were those of a
trial bench.

Commands
--------

Each mutant was run on the mutated netlist of the release 1.2 sign-off, built with the changed
bench, in every run of its level, with ``+verilator+seed+1 +verilator+rand+reset+1`` and
``+signoff_mutant=N``. The sign-off runs were::

    signoff run signoff/crb_slice.toml --only gatesim -j 3 --out build/regfile/gs-slice
    signoff run signoff/crb_top.toml --only gatesim -j 3 --out build/regfile/gs-top
    signoff run signoff/crb_top.toml --only design,bench -j 3 --out build/regfile/so-top
    signoff run signoff/crb_slice.toml --only design,bench -j 3 --out build/regfile/so-slice
    signoff run signoff/crb_top.toml --only mutants -j 3 --out build/regfile/mut-top
    signoff run signoff/crb_slice.toml --only mutants -j 3 --out build/regfile/mut-slice

Caught
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mutant
     - change
     - runs that fail, and the first error
   * - top 95
     - bin-memory read on odd outputs too, slice 2
     - ``sweep``::

         ERROR cycle 5422: register file crb_tb.dut.u_slice_2.u_bin_mem.u_macro: word 0 read again with no write since its last read
   * - top 105
     - symbol-memory read enable held high, slice 5
     - all twelve::

         ERROR cycle 7: register file crb_tb.dut.u_slice_5.u_sym_mem.u_macro: read after a reset before the searcher was enabled or a march started
   * - slice 12
     - the fourth power's ``out_valid`` set by reset
     - all eleven (``resets`` at cycle 15, ``registers`` at 27)::

         ERROR cycle 23: register file crb_tb.dut.u_slice_0.u_sym_mem.u_macro: written after a reset before the searcher was enabled or a march started
   * - slice 27
     - ``u_ctx_nco`` read in every cycle of MBIST
     - both ``march`` runs and ``resets`` (cycle 22029)::

         ERROR cycle 8679: register file crb_tb.dut.u_slice_0.u_ctx_nco.u_macro: word 0 read again with no write since its last read

Not caught
----------

Slice mutant 2 resets ``u_ctx_nco.write_addr_q`` to 2 instead of 0. The macro's gate opens only
for a registered read or write, and the address register loads on the same edge as the registered
write enable, so every write edge sees the request's own address. After a reset the first edge of
the context macros is the clear's first write, because the lanes are ignored during the clear. The
reset value is therefore never seen at a clocked edge, and the specification only asks that it be
known. The spread analysis of the release run found the difference at the idle address pin in frame
2 (``spread2.log``), which is a pin that the macro ignores with its enable low.

Slice mutant 7 drops ``valid_2`` from the clock enable of the bin accumulator's data registers.
The FFT engine emits the *N* outputs of a block in consecutive cycles, so whenever a bin is in the
second stage, the next bin is in the first (``valid_1``), or the last pair but one is being
presented to the peak search (``high_turn``). Both are in the enable, so the gate opens in the same
cycles, and no register, macro pin or port changes. A probe in all bin accumulators found no cycle
with ``valid_2`` as the only term in the ``sweep``, ``aid``, ``acquire``, ``handover``, ``peak`` and
``march`` runs (49,728 cycles with ``valid_2`` high). The sign-off's proof agrees. In run
``so-mut-p4`` the spread analysis of mutant 7 ended with ``Property proved. Time = 10.67 sec``, and
the mutant was replaced as equivalent. In the release run, ``proof7.log`` is empty (its 20-s limit
ran out), and ``spread7.log`` stops in frame 10 at 7.30 s without a result under its 13-s limit,
which is why the release record lists it as a survivor.

Both mutants pass all eleven slice runs with the new checks.

Result
------

The unmutated design passes every run with the checks, on RTL and on the mutated-netlist builds
without a mutant, and through the sign-off's gate-level check from three random starts and from all
ones::

    PASS  gatesim      22 of 22 items passed, 516 s      (slice)
    PASS  gatesim      24 of 24 items passed, 217 s      (top)
    PASS  bench        16 of 16 items passed, 90 s       (top)
    PASS  bench        14 of 14 items passed, 94 s       (slice)

The sign-off's design check fails on the bench, because a bind places the checker inside the
design::

    FAIL  design       13 of 14 items passed, 24 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/crb_tb_regfile.svh:86 bind fakeregfile_32x46, tb/crb_tb_regfile.svh:89 bind fakeregfile_128x64

The sign-off gives no allowance for that item, so both levels fail ``design`` as long as the
checker is bound. The same check passes on the bench without it. The item is listed in
``tb/pending``, which turns the design check of both levels from failed to open.

The sign-off's mutant check now meets both bars at both levels. At the top it also catches control
mutant 108 (position 3's dwell count loaded on the wrong claim condition), whose cancelled block in
slice 0 leaves bin words read twice in the ``march`` run::

    ERROR cycle 10665: register file crb_tb.dut.u_slice_0.u_bin_mem.u_macro: word 24 read again with no write since its last read

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2, all
     - release 1.2, control
     - now, all
     - now, control
     - survivors now
   * - top
     - 26 of 30
     - 12 of 20
     - 26 of 30
     - 15 of 20
     - 4, 11, 15, 30; 92, 93, 94, 97, 109
   * - slice
     - 25 of 30
     - 17 of 20
     - 27 of 30
     - 17 of 20
     - 2, 7, 23; 100, 103, 107

Both pending rows of the mutant check were then reported as having nothing under them and are
removed. Mutant 7 was again left undecided in this run (``spread7.log`` ends in frame 6 at 3.11 s),
so the slice's count no longer depends on that proof.

Run times are CPU seconds in the simulator, the lowest of five runs each, taken in turn on a
machine busy with other jobs, where one run varies by about 0.2 s:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 0.23
     - 0.30
   * - ``partial``
     - 0.19
     - 0.21
   * - ``corners``
     - 0.27
     - 0.32
   * - ``march``
     - 0.83
     - 0.80
   * - ``march`` with ``+mbist_stuck``
     - 0.93
     - 0.87
   * - ``acquire``
     - 0.53
     - 0.46
   * - ``aid``
     - 1.37
     - 1.49
   * - ``sweep``
     - 0.80
     - 0.93
   * - ``peak``
     - 0.81
     - 0.67
   * - ``handover``
     - 0.77
     - 0.80
   * - ``resets``
     - 1.86
     - 1.96
   * - ``registers``
     - 2.22
     - 2.40
   * - all
     - 10.80
     - 11.21

Every run ends at the same simulated time as before, the ``sweep`` run included. The totals differ
by 4%, within the spread of these figures.

Not checked
-----------

The idle rule of the searcher's macros is checked until the first searcher of any slice is enabled,
not per slice. The mutant checks ran once each, on a machine busy with other jobs.

Taken out of the sign-off's bench
---------------------------------

A release can't leave the design check open, so the bind is built only when ``CRB_MACRO_CHECKS`` is
defined, and the design check passes again. ``make regfile-activity`` runs all twelve bench runs
that way in the project's simulator, and ``make check-regfile-activity-case`` sees every run fail on
a copy of the RTL whose symbol memory reads in every cycle (as top mutant 105)::

    FAIL +test=workload (status 1, ERROR cycle 7: register file crb_tb.dut.u_slice_0.u_sym_mem.u_macro: read after a reset before the searcher was enabled or a march started)
    regfile_activity: 12 of 12 runs failed

So mutants 95, 105, 12 and 27 and the top's 108 count as survivors of the sign-off's bench again
where no port check catches them (runs/mutants-control.rst). The trial bench's dwell of two blocks
in slice 2 of the ``sweep`` run was taken back: together with the search-time checks of the same
release it fails (``lane 2 slot 1 held at sweep step 0 for 12 symbols, at least 37 with a dwell of
2``, cycle 10325, as the thresholds come down). A run with ``+pace`` shows why, as far as its
lines go: slot 1 of lane 2 held steps 0, 1 and 2 for 38 or 39 symbols each, the thresholds came down
at cycle 9,872, and the landing at cycle 10,085 ended step 2 after 38 symbols. That landing was the
reseed, whose rotation matched step 0's rate, and the check took it for a step seed of step 0 and
the loop's first pull 12 symbols later for the next landing. So the trial shows a weakness of the
search-time check (a reseed at a step's own rate is taken for that step, unless the rate is near
zero) rather than of the design, by this reading; it was not run further, and the sweep keeps
slice 2 at one block. Without that trial the own check no longer catches mutant 95.

Release 1.4 corrected that reading of the search-time check and gave slice 2 of ``sweep`` its dwell
of two blocks again (runs/search-time.rst). With it the register-file check catches mutant 95 once
more (``word 0 read again with no write since its last read`` at cycle 5,422), while the sign-off's
bench still does not.

On the merged bench the checker found a fault of the bench itself. The ``handover`` run's phase
that frees every position by disabling slots started a new lane pattern at once, so slots 0 to 3
of slices 1 and 3 were driven again 4 cycles after their last symbols, inside the 9-cycle return of
the specification, and their context words were read twice with no write. The phase now pauses the
lane for 9 cycles first, and the bench checks in every run that no slot returns sooner. Without the
pause the new check fails::

    ERROR cycle 17333: bench: lane 1 slot 0 driven again 4 cycles after its last symbol

With both changes every run passes ``make regfile-activity`` and the sign-off's bench check at both
levels (top 16 of 16, slice 14 of 14 items).
