==============
Interlaken-WPQ
==============

Interlaken-WPQ is the persistent write-pending queue of a CXL Type 3
memory-expander controller, in ASAP7 at 850 MHz. Its documents are listed
in the following table.

======================================== ===========================================================
Document                                 Contents
======================================== ===========================================================
Interlaken-WPQ specification             design, clocks and resets, pipeline and credit loops,
                                         front end, bank, top, clocking, floorplan, power, scan,
                                         ECO, verification
Interlaken-WPQ interface specification   top ports, ordering and conflicts, registers, resets,
                                         performance, as seen from outside
Interlaken-WPQ partition interfaces      partition pins, bank pipeline and entries, front-end
                                         function, top scan chains
Interlaken-WPQ design review             review findings, with the fix and the run that covers each
Interlaken-WPQ integration notes         views, port budgets, clocks, resets, power, erratum and
                                         ECO, sign-off status
Interlaken-WPQ hand-off note             views handed over, budgets, how the views were made, what
                                         the ECO changed
Interlaken-WPQ top testbench             bench runs, scoreboard, protocol checks, figures, mutant
                                         survivors
Interlaken-WPQ models                    reference model and Murphi models, what they check and found
======================================== ===========================================================
