Floorplan, clock tree and power grid
------------------------------------

This section is written with the flow.
