Supply drop and current density reports
=======================================

``make power-reports`` read the sign-off runs of the release build (run S5,
commit ``470fe2c``, in ``build/signoff/antenna_pair`` and
``build/signoff/tracker_top``) and wrote the reports and drop maps to
``build/power/``. The sign-off command was not run again. Each run solves the
static drop at the peak workload, and the solution is linear in the currents,
so every figure below is the run's own figure times 1.25. The top's run draws
each partition's 29.96 mW, measured in the partition's own run, at that copy,
and 127.94 mW in all.

Figures
-------

Drop is in mV and in percent of 1.2 V. The drop with the levels added is the
partition's worst drop plus the top's drop at the worst copy. Current is the
worst element's share of half the technology LEF's DC limit.

=============  ====  =====  ======  ==================  =============  =======  =========
Level          Rail  Drop   Drop    Worst node (um)     Levels added   Current  Layer
                     (mV)   (%)                         (%)
=============  ====  =====  ======  ==================  =============  =======  =========
antenna_pair   VDD   0.415  0.035                       0.325          20.0%    Metal1
antenna_pair   VSS   0.475  0.040                       0.597          17.7%    Metal1
tracker_top    VDD   3.577  0.298   (1909.92, 1016.82)  0.325          18.8%    Metal1
tracker_top    VSS   6.859  0.572   (1665.08, 1013.34)  0.597          23.6%    TopVia2
=============  ====  =====  ======  ==================  =============  =======  =========

Every figure passes. The drop with the levels added is worst at ``u_pair3`` on
VDD (3.91 mV) and at ``u_pair2`` on VSS (7.16 mV), against the 2% limit (24 mV).
Adding both levels' worst drops regardless of place gives 0.611% on VSS and
0.333% on VDD, the figures of the project's own IR check. The top's worst
node on both rails lies in the strip beside the partition clock branch
buffers. The worst current is on the single-cut TopVia2 of the north VSS tap
at W/6 and on the 0.44 um Metal1 rails of the partition::

  tracker_top    VSS      6.859  0.5716     0.5966    23.6% TopVia2    pass
  VSS   TopVia2      23.6%    1.1810    5.0000  TopVia2EWNS (1 cuts) at (639.95, 2374.99)   pass
  power reports: PASS

.. image:: pictures/tracker_top-drop-VDD.png

.. image:: pictures/tracker_top-drop-VSS.png

The maps show the drop at every supply terminal that the voltage files list.
The grey boxes are the four partitions, each shown by the one node that the
top's voltage file gives it.

Not checked
-----------

- The memories are LEF abstracts, so neither the drop nor the current inside
  them is analysed. The current check leaves out the solver's segments inside
  a memory's outline (1,384 on VDD and 1,628 on VSS in the partition, at most
  0.11 mA).
- The top's voltage file gives one node for each partition copy, and the sum
  with the levels added takes the top's drop at that node for the whole copy.
- The top's run calls its power and drop estimates, because each partition's
  power is the figure that the configuration gives (29.96 mW).
- Power comes from activity without cell delays, so glitch power is left out.
- The supplies are ideal at the tap points (24 a rail at the top, 272 in the
  partition). Package and bond wires are not modelled.
