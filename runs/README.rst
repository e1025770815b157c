====
Runs
====

The table lists the flow's runs on the integrated RTL, at the slow corner
(1.08 V, 125 C) with 5% derates and ideal clocks. Overflow is the global
router's total over Metal2 to Metal5. Area is the placed standard-cell area
over the core less the macros. No run has reached detailed routing, so no
DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - core_clk WNS / TNS (ns)
     - host_clk WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Utilization
   * - open channels
     - global route
     - -10.13 / -287.8
     - 0.60
     - -0.60
     - 17,191
     - not measured
   * - soft channels
     - global route
     - -3.92 / -74.3
     - 0.71
     - -0.62
     - 7,830
     - 53.8%
   * - 80 um channels
     - global route
     - -11.82 / -198.5
     - 0.65
     - -0.62
     - 7,898
     - 54.0%

The record of these runs is in route_trial.rst.
