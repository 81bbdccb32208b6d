==================================================
slice-route-4: the partition's route to its end
==================================================

The global route of slice-route-3 (same database, no overflow), with the
detailed route left to the router's own end and up to two antenna rounds
after it. The route was stopped at the end of the session in iteration 53,
so it wrote no database, and the post-route repair stage
(``flow/clct_slice/eco.tcl``), final views and a second sign-off did not
run.

.. list-table:: Detailed routing, eight threads (router markers)
   :header-rows: 1

   * - iteration
     - markers
     - minutes
   * - 0 to 3
     - 47,482 / 42,791 / 40,362 / 19,413
     - 7 to 13 each
   * - 4 to 8
     - 11,035 / 7,522 / 5,705 / 4,418 / 3,396
     - 6 to 9 each
   * - 9 to 13
     - 2,852 / 1,130 / 732 / 522 / 367
     - 12 to 19 each
   * - 14 to 21
     - 329 / 286 / 274 / 410 / 166 / 149 / 137 / 93
     - 4 to 10 each
   * - 22 to 28
     - 87 / 83 / 62 / 62 / 53 / 53 / 13
     - under 6 each
   * - 32 to 52
     - 9, then 8 from iteration 35
     - seconds, with 18 to 21 minutes every few iterations
   * - 53
     - not finished after 45 minutes
     -

The 8 markers left are met1 and met2 shorts and one spacing in one spot of
the ghost filter (x 574 to 579 um, y 493 to 523 um), for example::

   violation type: Short
           srcs: net:u_ghost/net2803 net:u_ghost/_04960_
           bbox = (577.9200, 523.3600) - (578.0600, 523.5000) on Layer met1

The route now stops after iteration 36, the antenna rounds' routes after
iteration 8 and the repair stage's routes after iteration 16, so that the
partition can be routed, repaired and signed off in one session (about four
hours to routed). The 8 markers will stay as shorts for LVS and DRC unless
that spot is spread before routing.

The repair stage was tried on the database of slice-route-3 up to its
global route: on extracted parasitics (maximum RC rules) it found 85 slew
and 3 capacitance violations by net (257 pins over their limit in the
report), resized 84 cells and inserted 2 buffers, and 304 nets were set
for routing again.
