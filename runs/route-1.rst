===========================
route-1: detailed routing
===========================

Detailed routing of the grt-1 database on M2 to M7 converged from 22,467 violations in the first iteration to 843 in the third, 21 in the fifth and 2 from the 40th on, where it stayed to the last iteration:

::

   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
       srcs: inst:u_profiles.u_pg_profile0.u_macro net:u_profiles.queue_profile1_data\[0\]
       bbox = (93.9060, 84.2880) - (93.9300, 84.3360) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_profiles.u_queue_profile1.u_macro net:u_profiles.queue_profile0_data\[0\]
       bbox = (93.9060, 126.2880) - (93.9300, 126.3360) on Layer M4

Both lie where two single-port macros of column E2 abut. Each macro has an M4 pin 0.048 um above its lower edge, and the access to that pin comes closer than the M4 spacing to the macro below. No router setting can clear it, so the floorplan now leaves 0.48 um between stacked macros, and the flow was restarted from the floorplan with that change. The new run had not reached detailed routing when this record was written, so the routed timing and the GDS of this run are not reported here.
