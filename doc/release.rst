Release notes
=============

Release 1.0
-----------

Release 1.0 of ``acq_chip`` is taken from run 25, built by ``make
signoff`` in a clean clone of the release candidate. The release commit is
f2ac517, which differs from the candidate 3e90a61 only in the list of open
sign-off items. It is **not signed off**: the sign-off of run 25 ends with
SIGNOFF FAIL, and each item that fails is listed below with its figure and
cause. Chip integration can use the views to floorplan and time the chip,
but the GDS must not go to tape-out in this state.

The clone's make was held once before the clock tree stage and took in
later commits on the way; every stage ran with the content that 3e90a61
gives it (the run record lists the commit of each stage). After the full
sign-off, ``signoff run signoff/acq_chip.toml --release -j 8`` was run on
the same build folder at f2ac517. Its verdict::

   SIGNOFF FAIL acq_chip-frames (not signed off): 26 passed; failed:
   slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

It ran the kit's DRC deck without the extra rules, which the release bars
leave out above 10,000 cells; the full sign-off before it ran them, and
they passed.

Views
-----

``make views`` builds these views from the final database into
``build/flow/views/``, each corner in an OpenROAD session of its own, and
``make views-check`` reads each back in a fresh session:

================================  ==============================================
view                              file
================================  ==============================================
GDS with seal ring and fill       ``acq_chip.gds``
netlist                           ``acq_chip.v``, and ``acq_chip_pg.v`` with
                                  supply pins
abstract                          ``acq_chip.lef``
timing models                     ``acq_chip_slow.lib``, ``acq_chip_typical.lib``,
                                  ``acq_chip_fast.lib``, written from the
                                  functional SDC without the board's driver and
                                  load
parasitics                        ``acq_chip_slow.spef``,
                                  ``acq_chip_typical.spef``,
                                  ``acq_chip_fast.spef``
constraints                       ``acq_chip_func.sdc``, ``acq_chip_shift.sdc``,
                                  ``acq_chip_capture.sdc``
================================  ==============================================

No view is committed. The bonding pin-out is in the Integration notes, the
timing, power and IR figures by mode in the Sign-off results page, and the
chains and shift timing in the Test note.

Figures
-------

The full figures by mode and corner are in the Sign-off results page. The
items that keep release 1.0 from signing off are these (run 25):

=========================  ====================================================
item                       run 25
=========================  ====================================================
setup, ``func``, slow      -0.438 ns, 73 of 21,227 endpoints, from the FFT's
                           read registers to the combiner
hold, ``shift`` and        -0.819 ns at slow (22 endpoints), -0.397 ns at
``capture``                fast, from ``acq_control`` to ``acq_derotator``
slew, capacitance,         10 pins over slew at slow, 2 over capacitance in
fanout                     the test modes, 1 clock buffer over fanout 8
clocks                     test-mode port skew 1.488 ns (1.2), 5 clock pins
                           over 150 ps at typical (172 ps)
scan groups                windows apart at slow, overlapping by up to
                           0.109 ns at fast
scan enable                hold -0.485 ns on 2,207 pins at slow
=========================  ====================================================

These pass: routing, antennas, DRC (every rule of the kit's deck and every
density rule) and LVS, function (bench, coverage, mutants, gate-level runs),
equivalence and the final netlist against the RTL, crossings, structure,
constraints, placement, macros, the power grid and the static IR drop of
both workloads (``frames`` 0.894%, ``shift`` 0.327% on VDD), the outline
(7.325 mm²) and the routed utilization (53.8%), the floorplan and scan
check, the scan shift simulation, the four-state reset check and the views
check.

What was not run
----------------

* A timing analysis at the typical corner of the stagger and scan enable
  checks, and any analysis of the peak shift current.
* The sign-off's lock check compares the locked limits with the lock that
  the project copied them from; in the clone that lock is not beside the
  checkout, so the check reports nothing to compare (n/a).
* A characterisation of the SRAM macros beyond the kit's views. Every
  figure that rests on the SRAMs' abstract or on their fast view at −55 °C
  is marked as an estimate on the Sign-off results page.
