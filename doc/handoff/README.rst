Test and ECO hand-off
=====================

fbc_chip goes to chip integration with three test files and a list of its
spare cells beside the netlist and the layout. All four are generated. ``make signoff`` writes each anew into
``build/fbc_chip/deliverables``, and the sign-off run's rebuilt check fails
when a committed copy differs from the one just built.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - File
     - Content
     - Written by
     - Compared by
   * - scan_chains.txt
     - every scan chain from its scan-in pad to its scan-out pad, cells in
       shift order with their clock and edge, lockup latches, length in
       shift cycles
     - scripts/write_scan_deliverables.tcl from the final database
     - sign-off, rebuilt
   * - test_pin_map.txt
     - the use of each pad with test_mode high
     - scripts/write_scan_deliverables.tcl from the final database
     - sign-off, rebuilt
   * - fbc_chip.bsd
     - BSDL (IEEE 1149.1-2001) of the TAP and the boundary-scan register
     - scripts/write_bsdl.py from its own table
     - sign-off, rebuilt
   * - spare_cells.txt
     - every spare and tie cell with its cell, kind, lower-left corner,
       orientation and tie net (doc/integration.rst, Spare cells)
     - scripts/write_spare_list.tcl from the final database
     - sign-off, rebuilt

The committed scan files were written from the placed database of the build
of release-1.0 (5,437 scan cells on 16 chains of 338 to 339 shift cycles, one
lockup latch). The chains are fixed when they are stitched after global
placement, and the files leave out cell sizes, so the placed and the final
database give the same files, and sign-off compares them with the ones
written from the final database. ``make handoff-update`` writes all four files from the database
named by FBC_ODB and copies them here, the spare list with them. The
committed spare list is that of release 1.2's placement (run rel20), whose
layout did not close, so it belongs to no signed-off layout yet. The spares
are fixed once detailed placement has legalised them, so the list of the
placed database, which ``make spare-check`` compares with the final one,
holds the same rows.

Boundary scan
-------------

The generator holds one table of the boundary-scan register, the instructions,
the IDCODE and the pads. Its order is that of the specification, section Test
access port. We describe the part as follows:

- The 28 panel pads have BC_1 cells of function OUTPUT2 with safe value 0,
  which is also the reset value of their update stage. The pads are plain
  outputs, so there is no control cell.
- The 29 input pads have BC_4 cells of function OBSERVE_ONLY, because the
  cells capture but have no update stage.
- core_clk and host_pclk have no cell and are declared linkage. The four
  supply groups are linkage vectors of six pads each.
- The pin map is named BARE_DIE and gives each port the pad instance that it
  is bonded to, because no package has been chosen.
- Every one of the 16 instruction codes is listed. Codes that select no
  register of their own are BYPASS, as the TAP decodes them.

The description is checked in three ways:

- The generator reads its own text back and compares it with the table. It
  also compares every port, direction, width and pin with the ports and pad
  instances of rtl/fbc_chip.sv.
- GHDL analyses the text as VHDL against a package that declares the BSDL
  attributes, which catches faults of syntax outside the strings.
- scripts/check_bsdl.sh writes testbench includes from a BSDL file and runs
  tests/own/bsr_tb.sv in Icarus on the RTL or on a netlist, driving only the
  JTAG pins and the pads.

The bench checks the following, all from the BSDL under test:

- IDCODE is selected after jtag_trst_n and after five cycles with jtag_tms
  high, and reads the IDCODE_REGISTER value. Capture-IR loads the
  INSTRUCTION_CAPTURE value.
- Each code selects a register of the stated length, measured by timing a
  single one from TDI to TDO. BYPASS captures 0.
- EXTEST straight after reset drives every panel pad to its safe value.
- Under SAMPLE, twelve patterns on the input pads are captured in BSDL order,
  and each output cell captures the value that its pad shows.
- After PRELOAD, EXTEST shows the preloaded value of each cell on its pad.
  Twelve EXTEST scans then drive the panel pads and capture the input pads.

The patterns give cell k the bits of k + 1 and their complements, so any two
cells differ in at least one pattern and a swap of two cells fails.

.. list-table:: Results on the files of run rel18 (release 1.1) and of CI at the same commit
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - make bsdl
     - the generator reads its BSDL back equal to its table, GHDL accepts it
     - under 1 s
   * - sign-off, rebuilt
     - the scan chain definition, the pin map and the BSDL built in rel18
       equal the committed copies
     - under 1 s
   * - make bsdl-sim (RTL, in CI)
     - BSR PASS, 57 cells, IDCODE 1fbc0001, 16 codes
     - under 1 s
   * - make bsdl-sim-netlist (final netlist)
     - BSR PASS, 57 cells, IDCODE 1fbc0001, 16 codes
     - 5 s

The bench fails, on the RTL and on the netlist, with a BSDL in which two panel
cells or two host_data cells are swapped. On the RTL it also fails with a wrong
IDCODE, a wrong register length, two opcodes exchanged or a wrong safe value,
and on a copy of the RTL whose host_hsync and host_vsync cells are exchanged.

The bench does not test the pads' own drivers or the TDO pad's high
impedance, and it runs with the functional clocks stopped, so it says nothing
about boundary scan while the core is running.
