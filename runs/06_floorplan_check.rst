======================================
Run 06: floorplan check on a bad input
======================================

1 What was run
==============

The floorplan check of CI (``scripts/check_floorplan.tcl``) on a bank
database that ``tests/cases/check_floorplan_bad_bank.tcl`` breaks on
purpose, at commit ``720f22c``:

.. code-block:: text

   BAD_IN=build/wpq_bank/5_2_scan.odb BAD_OUT=build/checks/bad_bank.odb \
     openroad -exit tests/cases/check_floorplan_bad_bank.tcl
   CHECK_LEVEL=wpq_bank CHECK_ODB=build/checks/bad_bank.odb \
     openroad -exit scripts/check_floorplan.tcl

The case moves the clock pin to the north edge, turns the mask macro MY and
widens one pin channel to 13.35 um.

2 Result
========

The check exits with 1, with 22 items passing and these five failing:

.. code-block:: text

   FAIL wpq_bank: 950 pins * on the south edge, not: clk_core
   FAIL wpq_bank: pins clk_core within 1 um of the middle, not: clk_core
   FAIL wpq_bank: u_mask.u_macro is MY with its pins on the west edge
   FAIL wpq_bank: pin channels between macros at most 12 um (widest 13.35 um)
   FAIL wpq_bank: no row within 1.080 um of a macro (108 rows)

On the real databases of all three levels every item passes, at
``5_2_scan`` and at ``5_place``.
