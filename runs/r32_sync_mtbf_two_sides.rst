r32: the synchronizers' failure rate from both sides of the metastable point
============================================================================

Run r31 fitted only the side of the metastable point on which the flop
takes the new value, and doubled its window for the other side. For the
release of the reset synchronizers that gave no fit, because near the
point the output pulses and returns on the side that stays in reset. This
run measures both sides and adds the reset synchronizers. It found that the
side r31 left out resolves more slowly, so r31's figures are not an upper
bound on the failure rate, and the two-sided characterization fails on one
side of one flop, so the check fails and no figure of it stands. The scripts
are those of commit 2a50c44; the layouts are those of r30.

Method
------

Each run's settling time is the last entry of the output into the band of
10% of the swing around its final value, after the clock edge. A run that
keeps the old value and never leaves its band has no settling time. The
bisection keeps the runs of both sides, and target runs at 1, 2 and 5 per
decade from 1e-17 to 1e-14 s are made on each side. Each side is then:

* settled, when no run within 1e-14 s left the band;
* bounded, when its settling time grows by less than 1 ps from 1e-17 s to
  the nearest run of the search (below 1e-19 s), where a log law with any
  ``tau`` above 0.22 ps would add more; such a side does not resolve late;
* fitted otherwise, on the runs that left the band, which must be every run
  nearer than the farthest of them, with at least eight points over 2.5
  decades and a residual under 10% of ``tau``.

A flop's ``tau`` is the longer of its fitted sides', and its window is the
sum of their windows: for a time ``t`` at or beyond the nominal delay, each
side's ``window x exp(-t / tau)`` is at most its window times ``exp(-t /
longest tau)``. The rest of the method is r31's.

Fits
----

``make build/sync_mtbf/metastability.tsv`` (about 15 minutes with seven
jobs; an earlier run without the rule that lets a pulsing side end short of
1e-14 s gave the same fits):

::

   SDFHx1_ASAP7_75t_L rise SS early: tau 12.910 ps, window 1.749e-12 s, nominal 76.2 ps, residual 0.221 ps, 11 points over 3.0 decades
   SDFHx1_ASAP7_75t_L rise SS late: tau 14.591 ps, window 1.873e-13 s, nominal 76.2 ps, residual 0.480 ps, 13 points over 3.0 decades
   SDFHx1_ASAP7_75t_L rise SS: tau 14.591 ps, window 1.937e-12 s, nominal 76.2 ps (early fitted, late fitted), 47 runs
   SDFHx1_ASAP7_75t_L fall SS early: tau 12.802 ps, window 2.139e-12 s, nominal 76.2 ps, residual 0.273 ps, 13 points over 3.0 decades
   SDFHx1_ASAP7_75t_L fall SS late: tau 15.191 ps, window 1.371e-13 s, nominal 76.2 ps, residual 0.657 ps, 11 points over 2.6 decades
   SDFHx1_ASAP7_75t_L fall SS: tau 15.191 ps, window 2.276e-12 s, nominal 76.2 ps (early fitted, late fitted), 48 runs
   SDFHx1_ASAP7_75t_SL rise SS early: tau 11.111 ps, window 1.333e-12 s, nominal 60.2 ps, residual 0.208 ps, 12 points over 3.0 decades
   SDFHx1_ASAP7_75t_SL rise SS late: tau 11.826 ps, window 3.853e-13 s, nominal 60.2 ps, residual 0.140 ps, 16 points over 2.9 decades
   SDFHx1_ASAP7_75t_SL rise SS: tau 11.826 ps, window 1.719e-12 s, nominal 60.2 ps (early fitted, late fitted), 51 runs
   SDFHx1_ASAP7_75t_SL fall SS early: tau 10.878 ps, window 2.057e-12 s, nominal 61.9 ps, residual 0.195 ps, 13 points over 3.0 decades
   SDFHx1_ASAP7_75t_SL fall SS late: tau 12.244 ps, window 4.602e-13 s, nominal 61.9 ps, residual 0.307 ps, 12 points over 3.0 decades
   SDFHx1_ASAP7_75t_SL fall SS: tau 12.244 ps, window 2.517e-12 s, nominal 61.9 ps (early fitted, late fitted), 47 runs
   SDFHx2_ASAP7_75t_L rise SS early: tau 13.661 ps, window 1.397e-12 s, nominal 84.6 ps, residual 0.305 ps, 14 points over 3.0 decades
   SDFHx2_ASAP7_75t_L rise SS late: tau 15.696 ps, window 1.428e-13 s, nominal 84.6 ps, residual 0.575 ps, 12 points over 3.0 decades
   SDFHx2_ASAP7_75t_L rise SS: tau 15.696 ps, window 1.540e-12 s, nominal 84.6 ps (early fitted, late fitted), 49 runs
   SDFHx2_ASAP7_75t_L fall SS early: tau 13.460 ps, window 1.698e-12 s, nominal 78.4 ps, residual 0.395 ps, 14 points over 2.9 decades
   SDFHx2_ASAP7_75t_L fall SS: tau 13.460 ps, window 1.698e-12 s, nominal 78.4 ps (early fitted, late fitted), 48 runs
   DFFASRHQNx1_ASAP7_75t_L release SS late: tau 16.395 ps, window 5.138e-12 s, nominal 82.8 ps, residual 1.091 ps, 11 points over 3.0 decades
   DFFASRHQNx1_ASAP7_75t_L release SS: tau 16.395 ps, window 5.138e-12 s, nominal 82.8 ps (early bounded, late fitted), 48 runs
   SYNC SPICE FAIL: SDFHx2_ASAP7_75t_L fall SS: 10 points over 2.3 decades to fit on the late side

SDFHx2_ASAP7_75t_L's falling data pulses on the late side only to 2e-15 s
from the point, 2.3 decades from the fit's floor of 1e-17 s against the 2.5
that a fit needs, so the characterization fails and writes no results. A
floor of 1.8e-18 s was tried once: it gave that side 3.0 decades, but two
other fits then had residuals above 10% of ``tau`` (1.3 and 1.9 ps) and a
run 2e-18 s on the late side of the reset release switched, since closer
than about 1e-17 s the simulator's tolerance shows. The floor stays at
1e-17 s and the fit's bars stand, so the check fails.

What the second side showed
---------------------------

The side that keeps the old value pulses in every flop: near the point the
output leaves its band and comes back. In the data flops this side's
``tau`` is 0.7 to 2.4 ps longer than that of the side that switches (15.2
against 12.8 ps for SDFHx1_ASAP7_75t_L's falling data, 15.7 against 13.7 ps
for SDFHx2_ASAP7_75t_L's rising data), and r31's doubled window, taken with
the shorter ``tau``, was not the larger figure, so r31's figures understate
the rate. The pulses of the data flops do not reach the far 10% point of
the swing, which is all that r31's reading of its runs looked for. For the reset release the side that switches is bounded (the output
settles 167.6 ps after the clock edge down to 3.7e-20 s from the point) and
the side that stays in reset is fitted.

Failure rates
-------------

With no characterization, ``make sync_mtbf`` fails on every layout, and so
does ``make sync_mtbf_case``, which needs it. As an estimate only, the fits
that pass, with SDFHx2_ASAP7_75t_L's falling data taken from the run with
the 1.8e-18 s floor (``tau`` 16.1 ps; it serves only the grade's
core-in-reset flag on the 5 ns clock), give with the synchronizer timing of
r31, by scripts/sync_mtbf.py:

::

   release 1.0 and 1.1
   request_sync     clk      SDFHx1_ASAP7_75t_L       D fall            15.19  2.28e-12    808.7    1066.1  1e+08 (apb_pclk / 2)     1.7e+10
   core_reset       clk      DFFASRHQNx1_ASAP7_75t_L  RESETN release    16.39  5.14e-12    812.4    1066.1        1e+03 (resets)     1.9e+13
   8 copies: MTBF 2.1e+9 years

   1200 MHz grade
   request_sync     clk      SDFHx1_ASAP7_75t_L       D fall            15.19  2.28e-12    697.8    1200.5  1e+08 (apb_pclk / 2)      1.0e+7
   core_reset       clk      DFFASRHQNx1_ASAP7_75t_L  RESETN release    16.39  5.14e-12    707.0    1200.5        1e+03 (resets)     2.7e+10
   8 copies: MTBF 1.3e+6 years

(the synchronizers on ``apb_pclk`` come to 1e121 years or more). These are
three to four decades below r31's figures and still three decades above the
project's own target of 1,000 years, but no check passed on them.

Bad inputs
----------

Not run in this form: ``make sync_mtbf_case`` waits on the
characterization, which fails. Its three cases failed as they must in r31,
on the one-sided characterization and the same timing and failure rate
scripts but for the reset synchronizers, which this run adds.

Open
----

* ``make sync_mtbf`` fails on the late side of SDFHx2_ASAP7_75t_L's
  falling data (2.3 decades), so no layout has a checked failure rate; the
  figures above are estimates.
* The window and ``tau`` come from the kit's cell netlists and models in
  ngspice at SS only, with the cell's wire resistances shorted; TT and FF
  were not run (no operating point at TT for the LVT flops), and the figures
  are not checked against another simulator or against silicon.
* The data rates are bounds from the protocol, and resets are bounded at
  1,000 per second in each domain, not measured.
* The G9 weakness of the testbench (the crossing met at nearly one phase at
  0.833 ns) stands.
