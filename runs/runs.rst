Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (hold also at the fast corner where given), in ps. Area is the
standard-cell area in um2 without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - trial synthesis, FUNCTIONS = 8
     - 68856f1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,501
   * - trial synthesis, FUNCTIONS = 4
     - 68856f1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,372
   * - global-route estimate (congestion_trial.rst)
     - 68856f1
     - global route
     - 
     - 
     - 
     - 24,993
     - 
     - 
   * - first placement (placement.rst)
     - c74c4c0
     - placement
     - +2.3
     - 0
     - +27.6 (SS), -5.5 (FF)
     - 
     - 
     - 14,313
