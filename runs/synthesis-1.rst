Synthesis 1: cells by unit and the CANDIDATES sweep
====================================================

The first synthesis of the whole design ran Yosys with read_slang, kept each
unit's hierarchy, mapped to the slow library with ABC at 8,680 ps and left
ABC's buffers out of the count (flow/module_area.tcl). At CANDIDATES = 6 it
gave 21,252 cells against the plan's 29,500 for the units::

   unit                cells  buffers   area_um2  planned
   fbc_host_rx          3135        3      74208     2500
   fbc_encoder          7054        0     127343    11000
   fbc_line_buffer      3980        1      97408     5500
   fbc_decoder          4038        0      81480     5500
   fbc_panel_tx         1317        0      29980     1500
   fbc_mbist             556        0      11493     1500
   fbc_tap              1131        0      20150     2000
   fbc_core               41        0        662        -
   total               21252              442725    29500

We then ran the same script with CANDIDATES from 4 to 8 on one RTL
(commit edfecfc).

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Encoder cells
     - Total cells
   * - 4
     - 6,244
     - 20,451
   * - 5
     - 6,761
     - 20,959
   * - 6
     - 7,054
     - 21,252
   * - 7
     - 7,555
     - 21,766
   * - 8
     - 7,629
     - 21,812

Each candidate costs about 350 cells, far below the plan's 900, because its
step is a constant shift and its code length a small priority encoder. Eight
candidates come nearest 32,000, so the design uses 8, and the specification's
Size section now gives the corrected planned size with this reason. Nothing
was padded or cut.

With 8 candidates and the later RTL fixes the CI synthesis of 29f3152 counts
22,135 cells (456,330 um2) by unit, and the flat ORFS netlist 26,622 cells
with 2,399 ABC buffers removed.

Not checked here: these counts are before scan replacement, ties, repair and
the clock tree, and the per-unit run is not timing driven.
