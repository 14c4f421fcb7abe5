Lane placement at 930 ps
========================

``make lane-place`` took the lane from RTL through detailed placement on 8 threads in about
20 minutes, at ``PROCESSORS`` = 4 and the full clock of 930 ps from the first run. The
floorplan comes from ``flow/lane/floorplan.py``, which sizes the die from the synthesized
area at 54% utilization of the area left by the macros.

Floorplan
---------

The die is 145.152 x 158.220 um. The two gain, seed and step SRAMs stand in the west column,
mirrored so that their pins face the logic, and the voltage buffers and the phasor register
file in the east column. The four image banks sit along the south edge beside the power unit.
Every lane port is on the north edge, grouped by interface (configuration, image readout,
reset and clock, test, sync, beats), since the north edge faces the top's central channel in
both rows. The four scan ports are on the south edge.

Results
-------

From ``3_report_place.log`` (estimated parasitics after placement, ideal clocks, both corners
loaded)::

    worst slack max 33.8
    tns max 0.0
    worst slack min -14.8
    Design area 11455 um^2 53% utilization.

The worst setup paths are the output ports ``scan_out[1]`` and ``img_ready`` (port budget of
75% of the cycle to the top) and the front end's gain products ``s1_w_q[15]``. Hold misses
of up to 15 ps before the clock tree are at the macros' write data and address pins, which
need about 50 ps of hold in the typical-only views. Hold is repaired after the clock tree.

``scripts/check_floorplan.py`` on ``3_place.odb``::

    pass  macros_legal
    pass  supplies_connected
    pass  pin_sides
    pass  routing_layers
    pass  utilization
          utilization 0.529
    pass  macro_orientation
    pass  macro_keepout
    pass  scan_chains
    floorplan check lane: 0 rules failed

The four chains hold 878 to 879 scan flops each. Of the standard cells 45,090 are LVT and 347 RVT (the ten
clock gates, since the kit's only ICG is RVT, 36 scan flops and 301 inverters and buffers),
and none is SLVT. ``signoff run signoff/lane.toml
--early`` on the placed database passed its placement, exceptions, constrained and sdc checks
with 15,818 timed endpoints.

Not checked
-----------

The slack above rests on estimated wires and ideal clocks, and on typical-only macro views
with a wider derate, so it is an estimate. The early run judges taps only, not the macros'
halos or the power grid.
