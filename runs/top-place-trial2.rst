=================================================
top-place-trial2: test pins free, density at 0.65
=================================================

Same scratch netlist and abstract as top-place-trial1, with its fixes: the flow's own clock file with ``scan_en`` and ``test_mode`` free, a target density of 0.65 and the band heights from the track budgets (band A 125.70 um, band B 80.26 um, north band 146.88 um). 10 minutes.

Before this run, an inclusive region held ``ghost_sort`` (6,984 cells) in the east margin. Global placement stopped at once::

   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   Automatically adjusting to uniform density -0.1800.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

An exclusive fence over the lower east margin gave the same two lines (-0.16). The region was dropped, and ``ghost_sort`` is placed by its connections.

Results
=======

::

   place: WNS -5.901 ns, TNS -5291.764 ns at the slow corner; hold WNS -0.004 ns at the fast corner
   bands: south   3668.04 x 103.36        167856 um2 of cells,  45.4% of its rows
   bands: band_a  3463.80 x 125.70         64885 um2 of cells,  15.6% of its rows
   bands: band_b  3463.80 x 80.26          99164 um2 of cells,  38.7% of its rows

The south band now holds its cells (168,000 um2 against 134,000 before). Every one of the 2,000 worst endpoints starts at ``scan_en``. ``repair_design`` had strung the scan enable into a chain of about 40 ``load_slew`` buffers of 0.43 ns each, so the last SCE pins saw it after 18 ns, and ``u_slice3/scan_en`` after 34 ns. The flow also timed it against the 12.475 ns functional cycle, although it only changes for scan shift.

Diagnosis and fix
=================

On the placed database, with the chain's 283 buffers removed and ``set_max_fanout 24`` before ``repair_design``, the scan enable became a tree: its flops' SCE pins are reached after 7.1 ns and ``u_slice3/scan_en`` after 24.5 ns. Of that, 19.7 ns is the last buffer driving the partition's pin, whose abstract gives it 18.4 pF: the partition's own scan enable was unbuffered inside that abstract, for the same reason as here in top-place-trial1. The abstract used from top-place-1 on gives the pin 10.6 fF.

The placement stage now sets the fanout bound, and the flow's clock file bounds ``scan_en`` and ``test_mode`` by half the 50 ns shift period instead of the functional cycle. The shift mode of sign-off times them at their own period.
