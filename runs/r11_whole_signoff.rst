r11: whole sign-off after the entry-reuse fix
=============================================

The survivors bench run showed one-window bilinear hits slowed to one quad
every 2.329 cycles while three of the five register-file entries were held
by quads that wait for fills. The cause was in the lane scheduler: only the
active and the staged lane job could free an entry early, and the next job
was staged one cycle too late for the four-cycle reuse that two free entries
need. Commit b856aff lets the queue head free its entry in the cycle in which
the staged job is sure to start, with its own result credit, and makes the
result port one quad deeper so that ``lane_ready`` keeps its timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (frozen RTL)
     - r11
   * - hits beside three waiting quads
     - 2.329 cycles
     - 2.000 cycles
   * - workload: bilinear, trilinear, latency
     - 2, 4, 18
     - 2, 4, 18
   * - workload hit rate
     - 98.7%
     - 98.61%
   * - standard cells synthesized
     - 51,965
     - 52,766
   * - setup slack, func, SS
     - +27.4 ps
     - +4.8 ps
   * - hold slack, FF
     - +6.5 ps (shift removal)
     - +9.0 ps
   * - IR drop VDD / VSS
     - 2.23% / 1.94%
     - 2.15% / 1.94%

The hit rate fell because faster reuse lets more warm-up look-ups find a
tile that is still being filled, which counts as a miss; the L2 traffic of
the workload did not change.

``make gds scan_shift views final_checks`` and ``signoff run
signoff/genista_tex.toml --record`` on commit 6b1fb9b, in 8 and 61 minutes::

   PASS  slack        45 of 45 items passed, 680 s
   PASS  bench        16 of 16 items passed, 1121 s
   PASS  coverage     3 of 3 items passed, 1166 s
   PASS  gatesim      24 of 24 items passed, 2093 s
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  ir           2 of 2 items passed, 2436 s
   PASS  mutants      2 of 2 items passed, 2486 s
   PASS  clocks       16 of 16 items passed, 3421 s
   OPEN  sdc          19 of 23 items passed, 3422 s
   PASS  faults       10 of 10 items passed, 196 s
   SIGNOFF OPEN genista_tex (not signed off): 28 passed; open: sdc

Every other check passed as well (lock, size, design, structure, placement,
equiv, grid, crossings, electrical, parasitics, corners, lvs, rtl, macros,
power, routing, exceptions, constrained, goals). The faults check passes
with the new equivalence fault, an inverter on ``sc_req_ready``.

The worst setup path is the APB to core crossing, bounded to one core
period: ``u_apb.u_slave.apb_address[1]`` to
``u_apb.u_registers.snapshot_data[3]``, +4.8 ps. The lanes follow at
+13.2 ps (``texels[25]`` to ``top[30]``).

Two things found in this run were acted on afterwards. The floorplan had
derived the outline from the synthesized area again, so the die grew to
196.938 x 140.670 um (27,703 um2) instead of keeping the outline fixed at RTL
freeze; the outline is now fixed in the settings (r12). The mutation draw
found two new survivors in the changed logic: the top slot's low write in the
result port, now caught by result-port stalls in the survivors run, and
``head_granted`` stuck at 0, which no run catches. On a stand-in RTL with
that mutant the survivors and workload runs pass, and hits beside three
waiting quads stay at 2.000 cycles. By reading the logic, the held grant
only matters when the result port withdrew ``lane_ready`` between the
head's grant and its clear, so the mutant can only delay an entry's reuse
while results stall, a case whose throughput the interface page does not
bound. It stays listed as a survivor.
