Post-route ECO on final-2
=========================

The ECO reads the routed database of final-2 with sign-off's extracted SS and FF parasitics,
repairs slew, setup and hold, legalizes only the new and resized cells, unroutes the nets that
they touch and routes again. Two runs were made on final-2, eco-2 and eco-3. eco-3 used the
flow/eco.tcl and flow/eco_route.tcl of commit 3f5c25e, and make eco rebuilds it.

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

Run eco-2 ran the route in the same session and caught the router's error to unroute
the named pin's net and route again. The router stopped after its second pass with::

   [ERROR DRT-1231] Pin ingress/beat_data\[16\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 241 eco: detailed route failed: DRT-1231

The caught error carries only the message id, so the pin could not be read from it. In eco-3 the route
moved to flow/eco_route.tcl, which make runs from the ECO's checkpoint up to five times,
each time with every net of the cells named by DRT-1231 so far unrouted. Its first attempt,
with the cells in the rows above and below a changed cell also unrouted (1,300 nets in all),
stopped on the same pin after its second pass, about 30 minutes in.

In the checkpoint that flop has the same neighbours as in final-2. Its D net kept its wiring,
while its clock pin had moved to a new, unrouted leaf net (port_clock_delay_4) and its
scan-enable net was unrouted as a neighbour's. The second attempt unrouted every net of the
flop as well. It passed the point where the first had stopped and ended clean after 45 minutes
at 8 threads::

   [INFO DRT-0199]   Number of violations = 578.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

flow/gds.py then streamed the ECO's DEF to its own GDS. The whole ECO, with the failed first
route, took about 85 minutes.

Not yet run
-----------

Two further changes to the ECO were written but not run, since each would need another
route of about 45 minutes: dropping the port-register step (sign-off passed the port-register
items on final-2 without it), and giving each register clock pin more than 60 um from its leaf
buffer a buffer of its own (11 pins on final-2, ingress/beat_user[5] at 97 um among them).
