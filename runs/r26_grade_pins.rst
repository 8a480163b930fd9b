r26: first sign-off of the grade, stopped on its pins
=====================================================

The whole sign-off of the grade (``signoff/genista_tex_1200.toml``, seven
jobs, ``--record``) ran on the layout of r25 in the main checkout. Its
``[frozen]`` table compares the grade's ports, pins, pin order and outline
with release 1.1's DEF, and it failed on the pins:

::

   PASS  design       14 of 14 items passed, 186 s
   FAIL  frozen       2 of 4 items passed, 358 s
   PASS  slack        45 of 45 items passed, 475 s
   PASS  corners      11 of 11 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  grid         7 of 7 items passed, 843 s
   PASS  macros       7 of 7 items passed, 1236 s
           fail pins: 977 changes: apb_paddr[0] (was M5 190.416 0.0 190.44 0.084, is M5 183.792 0.0 183.816 0.084), ...
           fail pin_order: 943 changes: apb_paddr[0] (was bottom edge after scan_en, is bottom edge after apb_penable), ...

Ports and outline were kept, but the pin placer had placed the pins afresh
for the grade's netlist within the same edge regions, so 977 of the 998
signal pins moved and 943 changed their order. The GPU top's floorplan
needs them unchanged. The run was stopped after 21 minutes, with every
check that had ended passing but ``frozen``.

Fix: ``flow/pin_file.py`` writes release 1.0's pins from its floorplan DEF as
``place_pin`` commands (``flow/release_pins.tcl``, 998 pins), and the grade's
floorplan sources that file instead of running the pin placer. The grade's
floorplan then gives the same file back, and ``make release_pins_check`` in
CI compares the file with release 1.0's floorplan.
