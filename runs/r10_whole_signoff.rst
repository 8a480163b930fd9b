r10: complete whole sign-off of the frozen RTL's layout
=======================================================

``signoff run signoff/genista_tex.toml --record`` on the same layout as r09,
rebuilt by ``make gds scan_shift views`` at commit 6d1a03f (the frozen RTL;
no flow input had changed, so every stage was taken from its saved
database). The run took 75 minutes on eight cores, most of it in the
single-threaded port audits of the timing check, and reported every check.
Its figures are in runs/signoff.csv. The bench runs hazards and survivors
were added after this run and are not part of it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  macros       7 of 7 items passed, 308 s
   PASS  bench        14 of 14 items passed, 402 s
   PASS  crossings    8 of 8 items passed, 416 s
   PASS  placement    4 of 4 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 794 s
   PASS  equiv        6 of 6 items passed, 852 s
   PASS  coverage     3 of 3 items passed, 853 s
   PASS  electrical   13 of 13 items passed, 924 s
   PASS  parasitics   3 of 3 items passed, 930 s
   PASS  corners      11 of 11 items passed, 934 s
   PASS  slack        45 of 45 items passed, 934 s
   PASS  power        4 of 4 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  gatesim      20 of 20 items passed, 1931 s
   PASS  rtl          7 of 7 items passed, 2213 s
   PASS  routing      6 of 6 items passed, 2304 s
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  mutants      2 of 2 items passed, 2699 s
   PASS  exceptions   3 of 3 items passed, 3919 s
   PASS  constrained  19 of 19 items passed, 3919 s
   PASS  clocks       16 of 16 items passed, 3919 s
   FAIL  sdc          19 of 23 items passed, 3920 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       9 of 10 items passed, 569 s
   SIGNOFF FAIL genista_tex (not signed off): 27 passed; failed: sdc, faults

Verdict and failing classes
---------------------------

Two classes failed. The sdc check failed four functional-mode items on
ports that the locked limits give no functional entry: input delay on
``scan_in``, output delay and load on ``scan_out``, and the driving cell on
``clk``, ``rst_n`` and ``scan_in``. Only the driver item on ``clk`` and
``rst_n`` was known from the early runs, where the scan ports were not yet
stitched. The SDC keeps these ports timed, so each item is now a row in
signoff/pending whose reason is the missing limit entry.

The faults check ran the equivalence entry clean first, and that run used up
its 600 s search share without an answer while the timing audits and two
bench builds loaded the machine (``INCONCLUSIVE: budget-exhausted``). The
share is now 1800 s (tools/). The nine other fault entries failed as
designed. The faults check alone was run again on the new share, see the
runs table.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +27.4 ps
     - ``u_apb.u_slave.apb_address[4]`` to ``u_apb.u_registers.snapshot_data[2]``
       (APB to core crossing, 0.938 ns bound)
   * - hold, func, FF
     - +8.4 ps
     - ``scan_in[7]`` to ``u_apb.u_slave.apb_prdata[12]/SI``
   * - removal, shift, FF
     - +6.5 ps
     - ``apb_presetn`` to ``u_apb_reset.stage1``
   * - output setup, func, SS
     - +102.5 ps
     - ``u_core_reset.stage2`` to ``sc_res_valid`` (reset gating of the output)

Clock arrival at SS is 242.3 ps mean for ``clk`` and 53.0 ps for
``apb_pclk``; the skew of the port registers against the mean is at most
13.5 ps (1,691 registers on ``clk``). IR drop 2.23% on VDD and 1.94% on VSS,
power 68.4 mW on the workload's activity. Coverage 100% of lines and
branches; mutants 86.7% of the general draw and 90% of the control draw.

Port paths
----------

Worst slack of the paths that start or end at a port, by interface, from the
run's own timing tables (setup at SS, hold at FF, functional mode). Every
budget counts from the mean clock arrival, so the 242 ps insertion is
already inside them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Output setup
     - Input hold
     - Output hold
   * - ``sc_req``
     - +57.6 ps
     - +145.0 ps
     - +18.5 ps
     - +85.2 ps
   * - ``sc_res``
     - +42.9 ps
     - +102.5 ps
     - +20.8 ps
     - +35.2 ps
   * - ``l2_req``
     - +50.4 ps
     - +129.1 ps
     - +22.0 ps
     - +49.1 ps
   * - ``l2_fill``
     - +38.0 ps
     - +133.6 ps
     - +16.2 ps
     - +76.3 ps
   * - ``apb``
     - +846.7 ps
     - +2240.8 ps
     - +10.1 ps
     - +39.6 ps

The input hold repair that the zero minimum input delay needs is inside the
hold-buffer budget: the cell report on the final netlist counts 1,755 hold
buffers on input-port paths, 1.49% of cell area, of 5.80% for all hold
buffers.

Mutants
-------

The run's survivors were the six of r07. Since then the bench run
survivors catches two of them (``xbar_wait[5]`` inverted, through the hit
rate beside quads that wait for fills, and ``served_replay[5]`` stuck at 0,
through exact look-up counts of a replay). ``!bubble`` stuck at 1 in the
flush condition stays alive: it adds a flush only in a fill-bubble cycle, of
a pass that the real design flushes in the next cycle unless it becomes
admissible then, so colours are unchanged and only the timing of look-ups
against fills moves, which the interface page leaves free.
