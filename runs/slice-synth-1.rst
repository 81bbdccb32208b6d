===============================
slice-synth-1: first cell count
===============================

The first synthesis of ``clct_slice`` at ``N_TEMPLATES = 6`` ran through ORFS with the settings in the shared synthesis file (ABC's delay-mapping script, no adder map, no ABC pass inside ``synth``, every module kept). It took 89 s on one thread. Yosys reported::

    45857 2.65E+05 clct_slice
     8738 4.01E+04 best_two$clct_slice.u_lower
     8812 3.97E+04 best_two$clct_slice.u_upper
     3724 3.52E+04 ghost_filter$clct_slice.u_ghost
      880 8.27E+03 slice_input$clct_slice.u_input
      834 4.98E+03 slice_output$clct_slice.u_output

.. list-table:: Cells by unit at ``N_TEMPLATES = 6``
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um2)
   * - ``template_match``
     - 20
     - 13,422
     - 83,700
   * - ``best_template``
     - 20
     - 9,421
     - 52,400
   * - ``best_two``
     - 2
     - 17,550
     - 79,800
   * - ``ghost_filter``
     - 1
     - 3,724
     - 35,200
   * - ``slice_input``, ``slice_output``, frame delay line
     - 3
     - 1,740
     - 13,500
   * - total
     -
     - 45,857
     - 265,080

The count is nearly three times the planned 16,000 cells. About 23,000 cells (the two ``best_two`` units, the ghost filter and the input and output registers) do not depend on the number of templates, so no template count reaches the plan. Copies of the RTL with other template counts, synthesized the same way, gave:

.. list-table::
   :header-rows: 1

   * - ``N_TEMPLATES``
     - cells
     - area (um2)
   * - 4
     - 40,957
     - 239,994
   * - 6
     - 45,857
     - 265,080
   * - 8
     - 53,235
     - 299,147

At 8 templates the netlist is over the size check's 1.5 times the limits' 32,000 cells. The count nearest the plan is at 4 templates.

The stock ABC script with the platform's adder map gave 27,076 cells and 231,000 um2 at 6 templates. Placed with the same flow it missed setup by 0.544 ns (TNS -5.657 ns) before any timing repair, against +1.508 ns with the delay-mapping script (run slice-place-1). We keep the delay-mapping script, because its margin covers the clock tree and the routed parasitics still to come, and record the stock figures as the fallback if area has to come down.

The RTL now sets 4 templates. With constants carried across the kept module boundaries (``SYNTH_OPT_HIER``, see the placement record) the same settings give 35,172 cells and 223,179 um2, of which the ghost filter is 9,012, the two ``best_two`` units 6,801, the 20 matchers 9,761 and the 20 best-template units 7,861.
