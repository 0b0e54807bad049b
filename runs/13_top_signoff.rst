=====================================================
Run 13: top, ECO, full sign-off and the own checks
=====================================================

1 What was run
==============

The top's tree and routing were run again from its placed database against
the front end's new tree-stage views (run 12), with the flow of commit
``06175ea``, then its ECO stage against the front end's final views, fill,
extraction and GDS. ``make signoff-wpq_top`` (``signoff run`` with every
check, both modes) followed with the flow of commit ``54d544e``, and then
the project's own checks: flat timing, scan shift, layout figures, the
four-state reset simulation and the bump check.

The top's ECO stage read the front end's views from before the front
end's own ECO (run 12). The front end's ECO changed 99 nets inside it, and
the top's sign-off reads the views from after it. A clean ``make`` runs
the top's ECO against those views again.

2 Cause and fix
===============

Against the front end's final views, the top's ECO found hold misses on
two endpoints within its 5 ps margin and added one delay cell:

.. code-block:: text

   eco: before repair SS hold worst -3.8 ps
   eco: before repair FF hold worst -0.1 ps
   RSZ-0046 Found 2 endpoints with hold violations.
   eco: 0 router violations

The first full run failed three checks, each fixed before the final run:

* ``structure``: 27 constant outputs (``apb_prdata`` bits 31 to 5) and 30
  unread inputs (``apb_paddr`` bits 1:0, ``apb_pwdata`` bits 31 to 4). The
  register map has no field there, so the bits are listed in the top's
  configuration with that reason.
* ``lvs``: the top's GDS had been merged with the front end's GDS from
  before its ECO. The top's GDS was merged again.
* ``slack``: nothing failed under the pending row ``wpq_top:slack``, so the
  row was removed. Hold into the front end's pins now passes against its
  final views.

The static drop check fails, and is listed in ``signoff/pending``:

.. code-block:: text

   fail drop/VDD: 13.9 % (at most 2), 97.3 mV at u_bank3 (133.92, 23.43)
   fail drop/VSS: 11.532 % (at most 2), 80.7 mV at u_bank3 (133.92, 21.114)

The worst node of each bank is at its centre, where the analysis applies
the bank's whole 66.3 mW at one node of its M6 supply pins. The top's M7
straps, on a 20.7 um pitch, tap those pins, and the current then spreads
along six M6 straps. Top cells beside those nodes reach 4.2%, and 37,148
of 535,134 cell supply pins are over 2%. Most of the excess is around the
four banks' centres and in the channel beside them, with 2.6 to 2.7% in the
host-station region. The next top grid needs more M7 and M8 over the
partitions and the station regions.

The final run then failed three more checks, also listed in
``signoff/pending``:

.. code-block:: text

   fail shorts: 123 shorts: bk_cr_free[13] to bk_cr_free[14] to bk_cr_free[15] to bk_cr_merge[12], ...
   fail rule/V6.S.1-2-3: 12145 of 'Min. spacing between V6 : 45nm' at (18.65, 133.92) in wpq_top, ...
   fail rule/M6.AUX.3: 66 of 'M6 may not bend' at (109.41, 39.68) in wpq_top, ...
   fail wpq_frontend: no run of its own has judged this GDS

The shorts lie at the front end's pins. Its abstract obstructs only its
core, so the top reaches a pin through the band between the core and the
partition's edge, and the front end's own router has put pin-access wires
in that band on 6,626 nets (``bk_cr_free[13]`` has an M4 jog at 0.49 um
from the edge, beside its pin). The M4, M5, V4, V5 and M6 spacing markers
at the front end's west and east edges come from the same band. The V6
markers sit in the top grid's via arrays, whose M2 to M7 and M6 to M7
connections take pdngen's default cut pitch (34 nm against 45 nm). The
``levels`` check read the front end's run before it had ended, and that
run then ended with SIGNOFF FAIL on its constraint audit (run 12). Each of
these needs a new route of the front end and of the top, which did not fit
in this pass.

3 Figures
=========

The top's sign-off figures and the own checks' results are given in the
following table.

============================================ ==============================
Figure                                       Value
============================================ ==============================
setup and hold, sign-off (views of blocks)   36 of 36 items pass
flat setup, SS                               +6.9 ps
flat hold, FF                                +0.1 ps
flat insertion of ``clk_core``, SS, late     318.6 to 512.8 ps (limit 595)
flat port-register skew, SS / FF             43.6 ps / 27.2 ps
static drop, VDD / VSS                       13.9% / 11.5% (limit 2.0%, estimate)
power of the workload run                    284.4 mW (estimate)
scan shift, final netlists                   12 chains pass, 9,106 cycles
SLVT share of cells                          3.84%
utilization, bank / front end, routed        61.15% / 62.62%
widest channel                               8.64 um (limit 12 um)
mutants, top                                 25 of 30, 20 of 20 in control
============================================ ==============================

4 What failed or went unchecked
===============================

* ``ir``, ``lvs``, ``drc`` and ``levels`` at the top, as above. The top's
  power and drop count the front end's power from its Liberty view, since
  the front end's own run had not ended, so both are estimates.
* ``mutants`` at the top, 25 of 30 against 26, a listed miss whose five
  survivors change no port output.
* The SDC sets no limit on clock-path slew, so the flat script checks
  none. Sign-off's ``clocks`` check judges the slew at the clock pins.
