r02: dispatch multiplexers in the channels
==========================================

1. Failure
----------

With the regions of r01 widened, the global route could not finish::

    [WARNING GRT-1285] 8331 nets must cross the edge of the area from (0.0, 0.0) to (116.3, 224.4) um,
    but at these settings the router counts 3627 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Placement repair had inserted 16,280 buffers for 6,670 slew violations.
Tracing each crossing net back through the buffers gave 6,973 nets driven by
the crossbar and 512 by the bank ports of banks 0, 2, 4 and 6 (read data to
the reader).

2. Diagnosis
------------

Synthesis optimizes across module borders, and it grouped the 32-to-1
multiplexer in front of each engine's input register into the engine. Found
by module name, that multiplexer was placed in the channel, so all 32 crossbar
entries (4,096 data wires and their masks) ran to each channel.

3. Fix
------

Only registers, clock gates and SRAMs are found by name. Every other cell
takes the region that most of its neighbours on nets of up to 32 pins belong
to, round by round. The multiplexers then stay with the crossbar and the
dispatch registers, and 155 wires run to each engine, as the floorplan plans.
The module names of synthesis are not needed for this. r03 followed.
