floorplan-a-1
=============

First floorplan of the complete RTL, revision A, from ``make floorplan`` on the synthesized netlist with 46,404 flip-flops.
Scan insertion swapped 46,390 of them and kept the 14 flip-flops of the seven synchronizers.

.. code-block:: text

   scan flops: 46390, synchronizer flops kept: 14
   cells 38039 um2, macros 18586 um2
   taps 365 um2
   revision a: box 461.376 x 307.800 um, notch from x 276.480 y 153.900, strip 64.368 um, east edge 461.376

The standard cells take 38,039 um\ :sup:`2` after scan, against the 7,500 um\ :sup:`2` that the plan assumed, so the L is 113,556 um\ :sup:`2` instead of 52,200.
The box grew from 313 x 209 um to 461 x 308 um.
The macro placement rules needed no change, and the bank pin channels reached their full 25 um, with a 93 um gap for the north pins.

The same script in revision B (``REVISION=b``) gave the same box, strip and macro positions.
Of 719 pins and macros, 646 kept their place, and the 73 ``rpt_`` pins moved west with the east edge in their original order.

The first revision B floorplan measured its own taps in the trial pass and got a strip of 64.800 um, which moved the path memories by 0.216 um.
The trial pass now always builds revision A's outline.

Not yet run: the power grid's IR drop, and revision B beyond its floorplan.
