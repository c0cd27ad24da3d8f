Post-route ECO on final-2
=========================

The ECO reads the routed database of final-2 with sign-off's extracted SS and FF parasitics,
repairs slew, setup and hold, legalizes only the new and resized cells, unroutes the nets that
they touch and routes again. Two attempts ran on final-2, both with the ECO scripts that
commit 6193ac5 describes, and the first also with one step that was removed afterwards.

Repair
------

Both sessions saw the same timing as before: setup -3.47 ps at SS and, in the two-corner
session, hold -9.87 ps at FF (where sign-off, one corner at a time, finds +5.7 ps). The first
step gave the stream port registers that arrive more than 22 ps before the mean clock arrival
a delayed clock leaf: 72 registers on nine leaf nets, most of them ingress/beat_data. Repair then
found 6 slew misses (6 buffers), 3 setup endpoints (3 resized cells, +5.0 ps after) and 91 hold
endpoints (96 hold buffers, +15.0 ps after)::

   eco: ss core_clk mean 317.1 ps, 503 port registers from -47.3 to +18.9 ps of it
   [INFO RSZ-0032] Inserted 96 hold buffers.
   eco: 114 cells changed, 616 cells beside them or among them, 1300 nets unrouted

Detailed route
--------------

The first attempt ran the route in the same session and caught the router's error to unroute
the named pin's net and route again. The router stopped after its second pass with::

   [ERROR DRT-1231] Pin ingress/beat_data\[16\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 241 eco: detailed route failed: DRT-1231

The caught error carries only the message id, so the pin could not be read from it. The route
then moved to flow/eco_route.tcl, which make runs from the ECO's checkpoint up to five times,
each time with every net of the cells named by DRT-1231 so far unrouted. In the checkpoint the flop has the same neighbours as in final-2. Its D net kept its
wiring, while its clock pin had moved to a new, unrouted leaf net (port_clock_delay_4) and its
scan-enable net was unrouted as a neighbour's. The second attempt, with the neighbours in the
rows above and below also unrouted (1,300 nets in all) and every net of this flop unrouted, was
still running when this record was written.
