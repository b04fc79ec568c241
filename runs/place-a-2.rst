place-a-2
=========

The committed flow of commit d43576a (``make place``, four threads) on the RTL of commit 536df5d, with one change in the scan stage: every synthesis buffer was removed before the floorplan, so that the place stage would buffer the high-fanout nets from the placement rather than keep ABC's chains (``runs/clock-tree-a1.rst``).
The run was stopped in the place stage, and the change was taken out of the flow.

.. code-block:: text

   synthesis buffers: 20077, kept: 0
   revision a: box 441.072 x 294.300 um, notch from x 264.384 y 146.880, strip 62.208 um, east edge 441.072
   [INFO RSZ-0034] Found 3864 slew violations.
   [INFO RSZ-0036] Found 967 capacitance violations.
   [INFO RSZ-0038] Inserted 14912 buffers in 3548 nets.
   [INFO RSZ-0094] Found 8396 endpoints with setup violations.
          0* | ... | -1510.946 |  -303422.6 | -2989760.0 |   8396 | u_ingress.classed_spare\[9\]$_DFFE_PP_/D

``repair_design`` buffered the nets for slew and capacitance only, leaving a worst slack of -1,511 ps over 8,396 endpoints, against -640 ps over 3,699 endpoints on place-a-1 after the same step.
``repair_timing`` had not completed its first move after 48 minutes, and the run was stopped.
The paths were not read, so the cause of the -1,511 ps is not known; a likely one is nets of several hundred loads that the slew repair buffers as long wire chains across the die.
The synthesis buffers stay in the flow, and place-a-3 repeats this RTL with them.
