r01-synth: first synthesis and the dictionary depth
====================================================

The first synthesis of the full RTL ran at the slow corner with RVT and SLVT cells, registers kept under their RTL
names, and the functional constraints. It was run at the planned dictionary depth of 16 and, in a scratch folder, at
the lowest depth the requirements accept, 8.

.. list-table:: Cells at both depths
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um2)
   * - 16
     - 48,243
     - 9,858
     - 8,922
   * - 8
     - 46,754
     - 9,607
     - 8,700

Depth 16 comes nearest the planned 50,000 cells, so it is kept. The depth matters little to the size, because the
matcher compares each word with the line's earlier words rather than with a table of entries, and the parser and the
tracker dominate.

.. list-table:: Cells by unit at depth 16
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_dcp_parse``
     - 11,082
     - 1,234
   * - ``u_tracker``
     - 9,447
     - 2,567
   * - ``u_cmp_match``
     - 7,012
     - 1,364
   * - ``u_packer``
     - 4,918
     - 749
   * - ``u_dcp_rebuild``
     - 4,718
     - 670
   * - ``u_wr_egress``
     - 2,303
     - 610
   * - ``u_rd_egress``
     - 2,097
     - 605
   * - ``u_wr_ingress``
     - 1,807
     - 598
   * - ``u_rd_ingress``
     - 1,640
     - 598
   * - ``u_cmp_size``
     - 1,546
     - 713
   * - four line buffers
     - 1,121
     - 8
   * - ``u_bist``, ``u_regs``, ``u_ring_node``, synchronizers, top
     - 552
     - 142

About 11,000 cells are buffers and inverters, nearly one inverter a register, because the flip-flops that have a scan
twin give only an inverted output. SLVT cells are 5.4% of the total, most of them in the parser and the rebuild stage.
The synthesis estimate of the layout met 1.25 ns with about 105 ps to spare, on the parser's window-to-position path.
