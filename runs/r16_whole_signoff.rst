r16: whole sign-off after the closure changes, failing on the scan ports' delays
================================================================================

``make signoff`` ran on commit e4a73b0 in the main checkout, on the layout of
the new entry rules (r13) and the new clock tree and chain order (r14). Its sign-off
part took 56 minutes on seven cores and ended:

::

   FAIL  sdc          21 of 25 items passed, 3341 s
           fail pending/driver/func: nothing fails under the pending row genista_tex:sdc:driver/func: remove the row
           fail pending/load/func: nothing fails under the pending row genista_tex:sdc:load/func: remove the row
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   SIGNOFF FAIL genista_tex (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: setup at SS +75.0 ps (``u_datapath.g_stage[3]`` to
the result port), hold at FF +9.4 ps (a scan input in lane 1), IR drop 1.75%
on VDD and 1.60% on VSS, 68.98 mW, coverage 100%, mutants 28 of 30 and 19 of
20, all ten faults caught, and the goals met, the die at 27,491 um2 among
them.

Cause and fix
-------------

The locked limits now give the scan ports, ``clk``, ``rst_n`` and
``test_mode`` functional entries, so the driver and load items pass and their
pending rows had to go. The scan ports' delays were set by one command each
for both minimum and maximum, while every other port has a ``-max`` and a
``-min`` command of its own, and the sdc check read the maximum of these
ports above the locked [0, 0] ns. Commit febf681 sets ``-max 0`` and ``-min 0``
on them like the other ports and empties the pending list. The exact reading
of the single command by the check was not traced, so the fix is confirmed
only by the next whole run (r17).

An earlier whole run on commit 1062d0e was stopped after 21 minutes. Its
design check had failed with ``bench/runs: 13 runs (at most 12)``, because the
capacity run had joined the list. The capacity cases now run inside the
survivors run (commit 3acba33), so the list keeps twelve runs.

A first ``make signoff`` from a fresh clone of commit e4a73b0 rebuilt the
layout with the same DEF and netlists as the main checkout and a GDS whose
layout compares equal; it was stopped during its sign-off once the main run
had shown the sdc failure.
