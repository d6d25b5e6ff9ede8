Lane layout to GDS
==================

The lane was taken from its synthesized netlist to GDS in one pass of the
stage scripts (``make lane-final lane-views``, 4 threads, about 2.5 minutes).
Setup is at SS and hold at FF, with the 5% derates, 30 ps setup and 8 ps hold
uncertainty, scan flops and clock gates in place.

============  ============  ==========  ==========  ==============
Stage         Utilization   Setup WNS   Hold WNS    Note
============  ============  ==========  ==========  ==============
5_dpl         54.0%         +45.3 ps    ideal       placement
6_cts         54.8%         +23.7 ps    +9.95 ps    850 hold buffers
7_grt         55.3%         +13.7 ps    +10.6 ps    no overflow
8_drt         55.3%         +17.3 ps    +5.2 ps     0 violations
============  ============  ==========  ==========  ==============

Two findings decided the floorplan. With the banks in their default
orientation the tree builder gave each bank clock pin a leaf of its own, and
the banks were clocked 13 to 29 ps after the registers' mean, which took
about 3,100 hold buffers. Mirroring the banks (MX) brings their clock pins
next to the logic, and hanging them behind one buffer each on the register
tree puts them 10 to 24 ps before the mean. Hold buffers fell to about 1,500.
The first route also had 37 M4 violations from vias dropped onto the banks'
pins; a thin M5 obstruction over the pin track cleared them.

The tightest setup path is the G x H product (``u_plane.operand_h`` to
``u_plane.product_value``), about 23 cells, followed by the multiply by
2796203 in the setup. Both met. A 15 ps hold margin at global route was tried
and dropped, because it cost 370 buffers and gained nothing after routing.
