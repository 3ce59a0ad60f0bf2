Zumaia-MF integration notes
===========================

Zumaia-MF is delivered as a hard macro for ASAP7 with the metal stack cut to M1 to M7. The accelerator places four
copies, one per compression pipeline. Each copy is the same layout and the same views, built by ``make views`` from the
signed-off run of release 1.1, run 22, whose layout and sign-off figures are those of releases 1.0 (run 17) and 1.0.1
(run 19). Every
figure in these notes names the run that made it. The ports, registers and resets are specified in the interface document, and the design in the specification.

Views
-----

``make views RUN=name`` writes the views of a run into ``build/views/name/`` from the run's final database, after its
ECO, and ``make check-views RUN=name`` reads them back. ``make signoff`` runs both after the sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``zumaia_mf.gds``
     - the block as streamed, on M1 to M7 and the vias between them. The ten SRAM macros are references to the kit's
       ``fakeram`` cells, whose layout is empty, so their area must be filled from the memory vendor's views.
   * - ``zumaia_mf.lef``
     - abstract: the outline, every signal pin on its edge (M4 on the west and east edges, M5 on the north and south
       edges), VDD and VSS as 26 M7 straps each, and obstructions over the whole block on M1 to M7
   * - ``zumaia_mf_ss.lib``, ``zumaia_mf_tt.lib``, ``zumaia_mf_ff.lib``
     - timing models made by the timer from the routed netlist and its SPEF under the functional constraints, one corner
       a session, with VDD and VSS as supply pins. Their output arcs hold the latest delays, for max analysis.
   * - ``zumaia_mf_ss_min.lib``, ``zumaia_mf_tt_min.lib``, ``zumaia_mf_ff_min.lib``
     - the same models with the earliest delays on the output arcs, for min analysis: a parent reads the pair of a
       corner with ``read_liberty -max`` and ``read_liberty -min``. Written by ``make views`` since release 1.1.
   * - ``zumaia_mf.v``, ``zumaia_mf_pg.v``
     - the routed netlist without fill, tap and decap cells, and the whole netlist with supply pins
   * - ``zumaia_mf.spef``
     - the routed block's parasitics. ASAP7 has one set of extraction rules, so the one file serves every corner.
   * - ``zumaia_mf_func.sdc``, ``zumaia_mf_shift.sdc``
     - the constraints of each mode as handed over: clocks, uncertainties, port budgets, case analysis and every
       exception with its reason. The port budgets count from one port register's clock pin, the one nearest the
       block's mean clock arrival, in place of the project's sign-off helper.

The models were checked against the routed netlist at each corner (``make check-views``), both sides with ideally
driven pins. Setup and hold at the inputs and clock to output agree within 5 ps (largest 1.1 ps, run 22). The models carry
no on-chip variation. The timer's ``write_timing_model`` keeps only the latest arrival at each output, so the models of
release 1.0.1 alone are optimistic for hold at the outputs, by up to 144 ps at SS and 76 ps at FF (run 19); for them,
hold at the block's outputs must be taken from the netlist and SPEF. The minimum models correct this: each output arc's
delay table is moved earlier by the difference between the latest and the earliest arrival at that output, found in the
same timing session. Read as a pair, they give hold at the outputs within 5 ps of the routed netlist at every corner
(largest 1.08 ps, run 22). Their transition tables are those of the latest path, which at the outputs differ from the
earliest slew by at most 0.35 ps at SS and 0.13 ps at FF (run 21, measured by hand in one OpenSTA session at each corner,
not a project check). The models are made without the ``BUFx4_ASAP7_75t_R`` that the block's constraints put on every
input, so the parent times its own drivers into the pins once. The models of release 1.0 included that driver in every
input arc and in the clock latency: against ideally driven pins they were up to 40 ps off at SS (clock to output of
``s_reg_tready``), where this document had said about 3 ps. The reset pins appear as ordinary clocked inputs.

Outline and pins
----------------

The block is a rectangle of 263.574 x 166.320 um (43,838 um\ :sup:`2`), fixed at RTL freeze, with the core inset by
2.16 um on every side. It is placed in R0 or MX. MY and R180 would put the data input on the east edge, against the data
flow of the pipeline, and are not supported. The pins below are those of run 22 (as in runs 17 and 19), counted from the block's lower left
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``s_data_tdata``, ``s_data_tuser``, ``s_data_tvalid``, ``s_data_tlast``, ``s_data_tready``
     - y = 99.9 to 110.9
   * - east
     - M4
     - ``m_rec_tdata``, ``m_rec_tvalid``, ``m_rec_tlast``, ``m_rec_tready``
     - y = 11.2 to 44.9
   * - north
     - M5
     - ``m_pf_valid``, ``m_pf_ready``, ``m_pf_addr``, ``m_pf_id``
     - x = 106.0 to 110.9
   * - north
     - M5
     - ``s_reg_tdata``, ``s_reg_tvalid``, ``s_reg_tlast``, ``s_reg_tid``
     - x = 155.1 to 240.8
   * - north
     - M5
     - ``s_reg_tready``
     - x = 142.7
   * - south
     - M5
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - x = 128.8 to 134.7
   * - south
     - M5
     - APB port
     - x = 137.9 to 145.6
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 10.1 to 125.8

Supply and routing over the block
---------------------------------

The block has one supply, VDD and VSS at 0.7 V nominal, and its supply pins are its M7 straps: pairs of 0.544 um
straps every 9.984 um across the whole core height. The chip's supply must land on those straps at the landing lattice
that the sign-off IR analysis was fed at, which is listed in ``signoff/zumaia_mf.toml``: VDD at x = 7.295 + 39.936 i
(i = 0 to 6), VSS at x = 26.647 + 39.936 i (i = 0 to 5), both at y = 23.256, 63.192, 103.128 and 143.064 um. The
lattice rows lie symmetrically about the block's mid-height, so a copy placed in MX lands on the same points. The static
drop of 2.07% on VDD and 2.16% on VSS (run 22) was computed with sources at exactly these points. The project's limit of 3% applies to the block
alone, so the chip's own grid drop must be budgeted on top of it.

The block uses every layer from M1 to M7. M6 and M7 carry its power grid (13.4% and 13.5% of the tracks, run 22) and the
wide buses between the macros and the logic, and M7 is the top of the stack, so no chip signal can be routed across the
block. Chip routing goes around it, in channels between the copies.

Clocks
------

``clk`` (1.1 GHz) and ``pclk`` (100 MHz) enter at the middle of the south edge and are asynchronous to each other. Each
has its own tree inside the block, and the Liberty model carries the insertion delay from the pin to the registers. The
port budgets below count from the mean clock arrival at the block's port registers, so the chip's clock tree must
deliver ``clk`` to the pin early by the block's insertion delay relative to the registers of the abutting blocks.

The views of run 28 carry the repaired RTL and are signed off. The mean arrival of ``clk`` at the port registers is
462.5 ps at SS, 324.4 ps at TT and 246.5 ps at FF, and the port registers lie within 44.4 ps of the mean at SS and
35.9 ps at TT, inside the specification's 45.5 ps. The mean arrival of ``pclk`` is 183.9 ps at SS. Release 1.1 (run 22)
gave 411 ps at SS and 32.2 ps. Run 28's views were written and read back: setup and hold at the inputs and clock
to output agree with the routed netlist within 1.12 ps at every corner, and hold at the outputs from the minimum models
within 1.12 ps (``make check-views``).

Resets
------

``rst_n`` and ``presetn`` are asynchronous to every clock. Each enters a two-flop synchroniser on its own domain's clock,
so the block enters and leaves reset on that clock's edges, and the pins may be driven by any chip reset logic that
meets the rules below. Both must be held low for at least 40 ns. ``rst_n`` alone clears the main domain but keeps the
prefetch id counter and the record of outstanding transfers, so that a transfer requested before the reset is drained
rather than taken for a new one, and the block starts again only after every such transfer has ended. ``presetn`` alone
returns the registers to their reset values and stops the block at the next superblock boundary. The id counter and the
record of outstanding transfers are cleared only when both resets are low together for at least 40 ns, as at power-on.
With ``rst_n`` alone the DMA engine completes every transfer that it has accepted. With a reset of both, it discards
them. The two pins either overlap by at least 40 ns or not at all. The clocks must run during a reset.

Port budgets
------------

The block was closed to the budgets below at SS with 5% on-chip variation. Inputs are driven by a ``BUFx4_ASAP7_75t_R``
and outputs see 10 fF. An input budget is the time after the clock that the abutting block may take to drive the pin, and
an output budget the time before the next clock that it needs from the pin to its own register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Abutting block
     - Budget
   * - ``s_data_*`` in, ``s_data_tready`` out
     - ingest, west
     - 360 ps each way
   * - ``m_rec_*`` out, ``m_rec_tready`` in
     - encoder, east
     - 360 ps each way
   * - ``m_pf_*`` out, ``m_pf_ready`` in
     - DMA engine, across the die
     - 450 ps each way
   * - ``s_reg_*`` in, ``s_reg_tready`` out
     - DMA engine, across the die
     - 410 ps each way
   * - APB port
     - control, on ``pclk``
     - 4 ns each way
   * - scan ports
     - tester, in shift mode at 100 MHz
     - 4 ns each way

In functional use ``scan_en`` and ``test_mode`` must be tied low, and the scan ports carry nothing.

Placement of four copies
------------------------

The four copies are placed in one column, each with its ingest to the west and its encoder to the east. Counting from
the south, the first and third copies are placed in R0 and the second and fourth in MX. The north edges of the first and
second copies then face each other across one channel, which carries both copies' prefetch and region return buses to
the DMA engine, and so do those of the third and fourth. The south edges of the second and third copies, with their
clocks, resets, APB and scan ports, face each other across the chip's control channel, and those of the first and
fourth face the ends of the column.

Power
-----

The power of one copy is 59.65 mW at TT on the bench's workload run, which streams superblocks at one beat a cycle with
records sent as they come (run 22). The macros are counted at their Liberty power plus 2 mW each. The layout of the
repaired RTL, run 28, reads 52.63 mW on the same run.

Caveats
-------

- The SRAM views exist only at the typical corner. Every path through a macro, and every figure that includes one, is an
  estimate. The slow and fast analyses use the typical view with a derate of 1.10 on late and 0.90 on early macro
  delays.
- The macros' power is Liberty's plus the 2 mW a macro that the specification counts, and their GDS is empty.
- Hold at the fast corner through a macro rests on the same typical view with the early derate, and has not been
  checked against a fast-corner memory model.
