r12: whole sign-off of the final layout, outline fixed at RTL freeze
=====================================================================

The floorplan now keeps the outline that the frozen RTL gave at 46%
(196.182 x 140.130 um die, 191.862 x 135.810 um core) instead of deriving
it from each synthesis, so the RTL of r11 starts at 46.3% utilization in it.
``make gds scan_shift views final_checks`` on commit 0721044 took 8 minutes,
and ``signoff run signoff/genista_tex.toml --record`` on that layout took
70 minutes on eight cores. The run includes the survivors run
with the result-port stalls added after r11. Its figures are in
runs/signoff.csv.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 521 s
   PASS  macros       7 of 7 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 690 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  slack        45 of 45 items passed, 693 s
   PASS  corners      11 of 11 items passed, 693 s
   PASS  coverage     3 of 3 items passed, 867 s
   PASS  crossings    8 of 8 items passed, 916 s
   PASS  bench        16 of 16 items passed, 1062 s
   PASS  power        4 of 4 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  rtl          7 of 7 items passed, 1684 s
   PASS  routing      6 of 6 items passed, 1713 s
   PASS  gatesim      24 of 24 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 1950 s
   PASS  mutants      2 of 2 items passed, 2119 s
   PASS  exceptions   3 of 3 items passed, 3913 s
   PASS  constrained  19 of 19 items passed, 3913 s
   PASS  clocks       16 of 16 items passed, 3913 s
   OPEN  sdc          19 of 23 items passed, 3914 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 253 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN genista_tex (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, record

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +66.6 ps
     - ``l2_fill_id[0]`` to ``u_cache.u_fill.full``
   * - next setup paths, func, SS
     - +66.9 ps, +68.1 ps
     - result port capture from the lane stage, and a lane's horizontal lerp
   * - hold, func and shift, FF
     - +8.5 ps
     - scan path from ``u_trf.g_entry[1].g_texel[11].value[16]`` to the SI pin of
       ``u_trf.g_entry[0].g_texel[11].value[23]``

Port paths
----------

Worst slack of the paths that start or end at a port, by interface, from the
run's own timing tables (setup at SS, hold at FF, functional mode). Every
budget counts from the mean clock arrival at the registers (238.8 ps for
``clk`` at SS), so the insertion delay is already inside them. Outputs that
the reset gates (``sc_req_ready``, ``sc_res_valid``, ``l2_req_valid``,
``l2_fill_ready``) are the worst outputs at SS, at +165 ps or more.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Output setup
     - Input hold
     - Output hold
   * - ``sc_req``
     - +117.5 ps
     - +247.2 ps
     - +16.7 ps
     - +78.7 ps
   * - ``sc_res``
     - +102.6 ps
     - +165.3 ps
     - +19.3 ps
     - +40.9 ps
   * - ``l2_req``
     - +69.5 ps
     - +193.7 ps
     - +26.3 ps
     - +43.9 ps
   * - ``l2_fill``
     - +66.6 ps
     - +184.2 ps
     - +16.8 ps
     - +77.0 ps
   * - ``apb``
     - +824.6 ps
     - +2238.3 ps
     - +13.0 ps
     - +40.6 ps

Own checks
----------

``make final_checks`` and ``make scan_shift`` on the same layout::

   CLOCK TREE PASS: insertion delay 277.2 ps (at most 350), skew 34.0 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 168.7 ps, reads 469.4 ps, slow corner
   64306 standard cells, 10362.92 um2, left out: macros 8
   hold buffers on input-port paths: 1645 cells, 146.89 um2, 1.42% of cell area
   CELLS PASS: SLVT 7.2% of cells (at most 32%), hold buffers 5.84% of cell area (under 8%, 7343 named hold*)
   check_floorplan: pass, build/flow/3_place.def: utilization 46.3% at the start, outline 1.400:1
   SCAN SHIFT PASS: 8 chains, 1710+1710+1710+1710+1709+1709+1709+1709 flops, 3420 cycles

Open and unchecked
------------------

* The sdc items of signoff/pending: the locked limits have no
  functional-mode port entry for ``clk``, ``rst_n``, ``scan_in`` and
  ``scan_out``.
* ``make capacity`` fails: trilinear hits beside two quads that wait for
  fills come back every 5.975 cycles instead of 4 (project row
  trilinear_capacity).
* A trial of the workload run at ``TRF_DEPTH`` 4 (the four-state simulator,
  outside the sign-off) fails: its warm-up does not settle, with a working
  set of 20 tiles that keeps missing, hits return after up to 51 cycles and
  bilinear hits come every 2.407 cycles. Depth 5 is the depth built; at
  depths 3, 4 and 6 the random, review and survivors runs return no wrong
  colour.
* Paths through the SRAMs rest on their typical-only timing view and are
  estimates.
* Four mutants of the draw survive (28 of 30 general and 18 of 20 control
  mutants caught, against 26 and 14 needed): ``stored_needed[4]`` stuck at 1
  and ``tg_macro_quad[15]`` stuck at 0, whose bits are constant in use (r07);
  ``!bubble`` stuck at 1 in the flush condition, which only moves a flush
  by a cycle during a fill bubble (r10); and ``head_granted`` stuck at 0,
  which only delays an entry's reuse while results stall (r11). The
  result-port survivor of r11 is caught.

Static IR drop 1.87% on VDD and 1.78% on VSS with each SRAM at 3 mW; power
68.7 mW on the workload's activity; coverage 100% of lines and branches.

Directed runs and their limits
------------------------------

The bench runs hazards and survivors were added after r10, and both pass in
this run. Each case of hazards was also run on a stand-in RTL with the
matching fault, which failed. Their known limits:

* hazards case 1 counts a pass two behind another quad's pass one only by
  its late return, a latency signature of the present pipeline (5 of 150
  trials reach that order); flushes are not visible at the ports.
* hazards case 2 accepts either descriptor for a quad taken during the
  about 20 cycles of the upper-word write.
* hazards case 3 cannot see a write that took effect and was wiped by the
  same core reset; reset edges are kept 40 ps off clock edges.
* survivors judges the register-file capacity with one-window bilinear
  streams; the trilinear case is ``make capacity``, which fails.
