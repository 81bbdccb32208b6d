==========================================================================
top-route-12: the top's global and detailed route with antenna buffers at
cell pins (c0541c3)
==========================================================================

The flow files of commit c0541c3 in the project's checkout on a new machine,
``build/`` a link to an empty folder under ``/var/cache``, eight threads per
stage, on 2026-12-30 (UTC):

* ``make -j 2 slice-abstract top-cts`` from 02:23 to 07:48: the partition
  from synthesis to its final views (its detailed route done in 14,267 s at
  06:56, its repair stage at 07:44), and the top up to its clock tree on the
  partition's views after its clock tree;
* ``make top-grt`` twice: first with the global route of 4b9119a (stage
  done in 1,695 s, the same figures as clean-signoff-5), then with
  c0541c3's (2,496 s, clock balance included), ending at 04:48;
* ``make top-route`` from 05:02, done in 5,670 s.

The partition's stages ran beside the top's and slower than in
clean-signoff-5 (global route 1,588 s against 795 s, detailed route
14,267 s against 8,424 s; the top's placement 3,007 s against 1,826 s).
The top's repair stage needs the partition's final views, which came at
07:48, too late for the stage and the top's sign-off to end within the
session's time. No top repair stage, top final views, GDS or sign-off of
either level were made. The partition's layout was not compared with
clean-signoff-5's. It decides the change of c0541c3.

Cause read on the flow of 4b9119a
=================================

On ``grt.odb`` of the first ``make top-grt`` (the flow of 4b9119a), the
square x 3,400 to 3,600 um, y 0 to 200 um held 1,783 cells, 318 of them
antenna diodes (of 4,692). Eight nets held 17 to 33 diodes each in it. All
are two-pin nets ending at one small gate: the configuration copies
``slice_min_layers_q[9..11]`` and ``slice_tmpl_en_q[12]``, ``[14]`` beside
u_slice3's pins (D pins, 0.159 um2, fed by wire buffers about 700 um away),
the output port buffers ``output14298``, ``14300``, ``14309`` and ``14310``
(A pins, 0.159 um2, fed from y 582 to 598 um), and the input port buffer of
``hits_i[410]`` (500 um from its pin). Each diode raises the side-area limit
by about 174, so each such net took many.

Global route (c0541c3)
======================

From ``build/lipari_clct/grt.log``:

* First route: 1,693 nets over the ratio, 752 macro pins and 75 cell pins
  buffered.
* Repaired route: 1,144 nets over the ratio, 125 macro pins and 30 cell
  pins buffered; 982 antenna buffers stand after repair.
* Antenna repair: 2,945 diodes (4,692 on 4b9119a) and 1,589 jumpers,
  9 violations before the last 52 diodes (25 on 4b9119a).
* Slack on global-route parasitics after repair: +0.331 ns setup (slow),
  0.000 ns hold (fast).
* The square: 1,729 cells, 221 diodes, 49 antenna buffers. Nets of the
  output port buffers and one configuration copy still hold 22 to 25 diodes
  each there: their wire buffers come from the repair, and their ratio over
  the limit, counted with the driver's diffusion, stays under seven.

Detailed route (c0541c3)
========================

From ``build/lipari_clct/route.log`` and its marker report of each
iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - in the square
   * - 0
     - 48,805 (router count)
     -
   * - report 3
     - 5,649
     - 568
   * - report 4
     - 1,082
     - 279
   * - report 5
     - 276
     - 140
   * - report 6
     - 27
     - 18
   * - report 7
     - 0
     - 0

The route reached zero markers at its iteration 7 (iteration 12 in
clean-signoff-5). ``check_antennas`` then found 203 nets over the ratio
(225 in clean-signoff-5). Antenna round 1 put in 510 diodes and ended at 1
marker with 45 nets over the ratio; round 2 put in 159 diodes and ended at
1 marker with 16 nets over the ratio (55 markers and 10 nets in
clean-signoff-5).

Not run
=======

The top's repair stage, final views, GDS and sign-off, and the own checks,
since the partition's final views came at 07:48, too late for them to end
within the session's time. The 16 nets are the route
stage's count, not a sign-off figure of a built layout.
