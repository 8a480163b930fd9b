r31: failure rate of the APB crossing's synchronizers
=====================================================

Design review G9 found that no failure rate was given for the synchronizers
at either grade. This run computes it for the three data synchronizers of
the APB crossing on the routed layouts of release 1.0, release 1.1 and the
1200 MHz grade, at SS, for one block and for the eight copies that the GPU
top places, against the project's own target of 1,000 years for the eight
copies (the specification sets no failure rate).

The scripts are those of commit 642103b; the layouts are those that run r30
built from commit 9761825 (DEFs byte-identical to those of r29).

Run r32 found that the side of the metastable point that this run left out
resolves more slowly, so the failure rates below understate the rate; r32
gives the two-sided characterization and its estimates.

Method
------

The failure rate of a synchronizer is

::

   MTBF = exp(t_r / tau) / (T_W x f_clk x f_data)

* ``tau`` and ``T_W`` (the window) come from ``make
  build/sync_mtbf/metastability.tsv`` (scripts/sync_mtbf_spice.py). For each
  first-stage cell and each data edge, ngspice simulates the kit's transistor
  netlist of the flop, with its extracted capacitances (the wire resistances
  inside the cell shorted), the BSIM-CMG models at SS (0.63 V, 100 C, from
  the cell's Liberty) and an inverter as load. A bisection of the data edge
  against the clock edge finds the metastable point to 1e-19 s; further runs
  put points at 1, 2 and 5 per decade from 1e-17 to 1e-14 s of it. The
  clock-to-output delay, to the last crossing of 90% of the swing, is fitted
  against the natural log of the distance; the slope is ``tau`` and the
  intercept against the nominal delay gives ``T_W`` (both sides of the
  point). A fit needs eight points over 2.5 decades and a residual under 10%
  of ``tau``. The edges are 45 ps at CLK and 90 ps at D (10 to 90%), above
  the slowest at these pins in the three layouts (37.8 ps and 85.8 ps), and
  the failure rate check refuses a layout whose edges are slower than the
  fit's.
* ``t_r`` is the setup slack of the path from the first stage's clock pin to
  the second stage's D pin at SS with the routed parasitics, the 5% OCV and
  the 28 ps uncertainty (scripts/sync_mtbf.tcl, reading the layout as the
  project's other checks do): the time that the first stage has to resolve
  beyond its nominal delay.
* ``f_clk`` is the sampling clock. ``f_data`` is bounded from above: the
  request and acknowledge each toggle at most once per round trip through
  the other side's synchronizer, which takes more than two ``apb_pclk``
  cycles, and half the ``apb_pclk`` rate (100 per microsecond) is taken for
  both. The core-in-reset flag toggles twice per core reset, and resets are
  bounded at 1,000 per second.

Fits
----

::

   SDFHx1_ASAP7_75t_L rise SS: tau 12.910 ps, window 3.499e-12 s, nominal 76.2 ps, residual 0.221 ps, 11 points over 3.0 decades, 38 runs
   SDFHx1_ASAP7_75t_L fall SS: tau 12.802 ps, window 4.278e-12 s, nominal 76.2 ps, residual 0.273 ps, 13 points over 3.0 decades, 40 runs
   SDFHx1_ASAP7_75t_SL rise SS: tau 11.111 ps, window 2.667e-12 s, nominal 60.2 ps, residual 0.208 ps, 12 points over 3.0 decades, 43 runs
   SDFHx1_ASAP7_75t_SL fall SS: tau 10.878 ps, window 4.114e-12 s, nominal 61.9 ps, residual 0.195 ps, 13 points over 3.0 decades, 41 runs
   SDFHx2_ASAP7_75t_L rise SS: tau 13.661 ps, window 2.794e-12 s, nominal 84.6 ps, residual 0.305 ps, 14 points over 3.0 decades, 41 runs
   SDFHx2_ASAP7_75t_L fall SS: tau 13.460 ps, window 3.396e-12 s, nominal 78.4 ps, residual 0.395 ps, 14 points over 2.9 decades, 41 runs
   SYNC SPICE PASS: 6 fits written to build/sync_mtbf/metastability.tsv

The characterization took 15 minutes with six jobs and gave the same
figures in two runs.

Failure rates
-------------

``make sync_mtbf`` on each layout (the grade with ``GRADE=1200`` and its
constraints at 0.833 ns):

::

   release 1.0
   request_sync     clk      SDFHx1_ASAP7_75t_L       D rise            12.91  3.50e-12    808.7    1066.1  1e+08 (apb_pclk / 2)     1.4e+14
   acknowledge_sync apb_pclk SDFHx1_ASAP7_75t_L       D rise            12.91  3.50e-12   4865.2     200.0  1e+08 (apb_pclk / 2)    2.1e+151
   core_reset_sync  apb_pclk SDFHx1_ASAP7_75t_SL      D rise            11.11  2.67e-12   4808.2     200.0    2e+03 (2 x resets)    2.5e+180
   SYNC MTBF PASS: the crossing's 3 data synchronizers, 8 copies 1.7e+13 years at SS, at least 1000 years; reset release not computed

   release 1.1
   request_sync     clk      SDFHx1_ASAP7_75t_L       D rise            12.91  3.50e-12    808.7    1066.1  1e+08 (apb_pclk / 2)     1.4e+14
   acknowledge_sync apb_pclk SDFHx1_ASAP7_75t_L       D rise            12.91  3.50e-12   4865.2     200.0  1e+08 (apb_pclk / 2)    2.1e+151
   core_reset_sync  apb_pclk SDFHx1_ASAP7_75t_SL      D rise            11.11  2.67e-12   4807.2     200.0    2e+03 (2 x resets)    2.3e+180
   SYNC MTBF PASS: the crossing's 3 data synchronizers, 8 copies 1.7e+13 years at SS, at least 1000 years; reset release not computed

   1200 MHz grade
   request_sync     clk      SDFHx1_ASAP7_75t_L       D rise            12.91  3.50e-12    697.8    1200.5  1e+08 (apb_pclk / 2)     2.2e+10
   acknowledge_sync apb_pclk SDFHx1_ASAP7_75t_L       D rise            12.91  3.50e-12   4865.3     200.0  1e+08 (apb_pclk / 2)    2.1e+151
   core_reset_sync  apb_pclk SDFHx2_ASAP7_75t_L       D rise            13.66  2.79e-12   4859.9     200.0    2e+03 (2 x resets)    9.1e+146
   SYNC MTBF PASS: the crossing's 3 data synchronizers, 8 copies 2.8e+9 years at SS, at least 1000 years; reset release not computed

(columns: synchronizer, clock, first stage, worse edge, tau in ps, window in
s, ``t_r`` in ps, ``f_clk`` in MHz, ``f_data`` per second, MTBF of one
synchronizer in years). The request synchronizer on ``clk`` sets the rate of
each layout. At 0.833 ns its first stage has 697.8 ps to resolve (period
833.0, stage-to-stage delay 83.3 including the inverter between the stages,
setup 23.6, skew -0.3, uncertainty 28.0 ps), against 808.7 ps at 0.938 ns.
With ``tau`` 20% longer than fitted, the grade's eight copies would still
come to about 3e5 years.

Bad inputs
----------

``make sync_mtbf_case`` on release 1.0's layout; each must fail, and the
target passes only when all three fail for their own reason:

::

   SYNC STA FAIL: request_sync: no single flop u_apb.u_registers.u_request_sync.sync_out
   SYNC MTBF FAIL: no synchronizer timing (No such file or directory: build/sync_mtbf/1.0/sync_mtbf_case/sta.tsv)
   SYNC MTBF FAIL: the crossing's 3 data synchronizers, 8 copies 9.4e-13 years at SS, below 1000 years
   SYNC MTBF FAIL: request_sync: slew 120.0 ps at D above the 90.0 ps of the SDFHx1_ASAP7_75t_L rise fit; ...

The fit's own guards were seen to fail on real searches on the way (below).

The steps as ``make signoff`` runs them
---------------------------------------

The four steps that ``make signoff`` now runs after the project's other
checks (``make sync_mtbf`` on each layout with ``SYNC_MTBF_THREADS=7`` for
the first, and ``make sync_mtbf_case`` on release 1.0's layout) ran in the
clone of r30 at commit f587ecc, where the characterization was built afresh
(15 minutes with seven jobs). They gave the fits and failure rates above,
digit for digit, the three bad inputs failed as above, and all four steps
ended with status 0. The whole ``make signoff`` target was not run again
with these steps in it.

Attempts that decided the method
--------------------------------

* At TT (0.7 V, 25 C) ngspice found no operating point for the LVT flops
  ("Transient op failed, timestep too small"), so only SS is characterized.
  SS is the corner of the target; TT and FF were not run.
* With the 50% point of the output as the end of the delay, the release of
  the reset flop DFFASRHQNx1 gave a delay flat at 101.1 ps from 1e-20 to
  1e-17 s of the searched point, and the fit's residual check refused it
  (``tau`` 0.081 ps). Node voltages near that point showed the master latch
  held at mid-rail for over 100 ps while the output had already passed its
  50% point. The delay is now taken to the last crossing of 90% of the
  swing, which lengthened the data fits' ``tau`` by 0.7 to 1.5 ps.
* With two target points a decade, the SLVT flop's rising edge gave 7
  points, under the eight that a fit needs, and the check failed. Three
  points a decade give 11 to 14.
* With the 90% end point the reset release still gives no fit: the delay
  stays at 167.6 ps from 1e-20 to 1e-17 s of the searched point and the
  residual is 2.5 ps for a fitted ``tau`` of 2.5 ps. Tighter simulator
  tolerances (reltol 1e-7 or vntol 1e-10) found no operating point. The
  failure rate of the two reset synchronizers (``u_core_reset`` on ``clk``,
  ``u_apb_reset`` on ``apb_pclk``) is therefore not computed; their first
  stages have 707.0 ps (grade) and 812.4 ps (1066 MHz) on ``clk`` and about
  4,874 ps on ``apb_pclk`` to resolve.
* The reset search was run once more alone (14 minutes, the same figures)
  and its runs read one by one. On the late side, where the flop stays in
  reset, the four runs nearest the searched point (within 1.8e-16 s) took
  the output below 10% of the swing 167.6 to 169.3 ps after the clock edge
  and then back to the rail: the output pulses and the decision comes
  later, on the side that the search does not fit. On the early side the
  output falls 167.6 ps after the clock edge and stays. The fit, which takes one side and doubles its window,
  cannot describe this release; a fit of each side's settling time, to the
  last entry into a band around the final value, is the method that the
  reset release needs, and was not built.
* The data flops do not show this: none of their 93 runs on the late side
  took the output across 10% of the swing, so the doubled window of the
  early side is the larger of the two there.

Open
----

* The failure rate of the reset synchronizers' release, as above: the
  release pulses the output on the side that stays in reset, which the
  one-sided fit cannot take.
* The window and ``tau`` come from the kit's cell netlists and models in
  ngspice at one corner, with the cell's wire resistances shorted; they are
  not checked against another simulator or against silicon.
* The data rates are bounds from the protocol, not measured.
* The G9 weakness of the testbench (the crossing met at nearly one phase at
  0.833 ns) stands: this run gives the failure rate, not a bench run at more
  phases.
