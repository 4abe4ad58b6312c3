.. ============================================================================
.. integration.rst
.. ODEC integration notes for the chip team
.. ============================================================================

=============================
ODEC Integration Notes
=============================

1 Block
=======

ODEC is the hierarchical outer decoder of the ISDB-T/ISDB-S demodulator. It
is one flat level named ``odec`` in IHP SG13G2, with a core clock of 121.905
MHz, an AXI4-Lite register port on a clock of half that rate, about 31,000
cells and nine SRAM macros of the kit. Its behaviour is defined in *ODEC Outer
Decoder: Specification* and its ports and registers in *ODEC Interface
Specification*. These notes give what the parent level needs to place,
supply, time and test the block.

The outline was fixed at the RTL freeze and may not grow past the goal
of the locked limits, 3,277,848 um2 (2,210.46 x 1,482.88 um). The floorplan
stage takes release 1.0's outline as given, so that a netlist change moves
the utilization and not the footprint. The placement stage of run route_13
gave the figures below.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         2,195.52 x 1,474.20 um, 3,236,636 um2
Core                        2,175.36 x 1,451.52 um at (10.08, 11.34)
Utilization as placed       46.89%
Cells as placed             37,586
SRAM macros                 9, 833,306 um2
==========================  ==========================================

2 Views
=======

The views and the targets that build them are listed below. Built views go
under ``build/``, which is not part of the repository.

=========================  =========================  ===============================================
View                       Built by                   File
=========================  =========================  ===============================================
RTL and file list          (source)                   ``rtl/*.sv``, ``design.json``
Constraints                (source)                   ``flow/odec.sdc``, modes ``func`` and ``shift``
Synthesized netlist        ``make synth``             ``build/synth/1_2_yosys.v``
Placed database            ``make place``             ``build/odec/pnr/6_placed.odb``, ``.def``
Scan chain order           ``make place``             ``build/odec/pnr/reports/scan_chains.json``
Layout picture             ``make layout-picture``    ``build/odec/pnr/reports/layout.png``
Clock tree                 ``make cts``               ``build/odec/pnr/7_cts.odb``
Routed database and GDS    ``make final``             ``build/odec/pnr/final.odb``, ``final.gds``
Hand-off views             ``make views``             ``build/odec/views/`` (section 2.1)
=========================  =========================  ===============================================

The synthesized netlist has no scan chains. Scan flops replace the plain
flops after the floorplan, and the chains are stitched after global
placement. The placed database is the first view that holds them. ``make
ci`` runs the testbench, the flow through placement, the early sign-off on
the placed database and the floorplan check. ``make signoff`` rebuilds the
routed database, GDS and views and runs sign-off and the project checks.

2.1 Hand-off views
------------------

``make views`` builds the hand-off views from the routed database
``build/odec/pnr/final.odb`` into ``build/odec/views/``, and those of each
late-change revision from ``build/eco1/pnr/final.odb`` and
``build/eco2/pnr/final.odb`` into ``build/eco1/views/`` and
``build/eco2/views/``, with the same file names. Each OpenROAD run is a make
rule of its own with its log under the views folder's ``logs/``. The views
are listed below.

======================  =================================  ===================  ==============================================
File                    Content                            Corner               Made by
======================  =================================  ===================  ==============================================
``odec.gds``            Layout with the SRAMs and cells    none                 Copy of the streamed ``final.gds``
                        merged
``odec.v``              Flat netlist with scan chains and  none                 Copy of ``final.v``, written by the
                        clock tree, without fill cells                          finish stage
``odec.lef``            Abstract with every pin and        none                 ``write_abstract_lef
                        obstructions                                            -bloat_occupied_layers``
``odec_slow.spef``      Parasitics, maximum RC             slow_1p08V_125C      OpenRCX, capacitance of the nominal
                                                                                extraction times 1.12
``odec_typ.spef``       Parasitics, nominal RC             typ_1p20V_25C        OpenRCX
``odec_fast.spef``      Parasitics, minimum RC             fast_1p32V_m40C      OpenRCX, capacitance of the nominal
                                                                                extraction times 0.88
``odec_slow.lib``       Timing model of mode ``func``      slow_1p08V_125C      ``write_timing_model`` on ``odec_slow.spef``
``odec_typ.lib``        Timing model of mode ``func``      typ_1p20V_25C        ``write_timing_model`` on ``odec_typ.spef``
``odec_fast.lib``       Timing model of mode ``func``      fast_1p32V_m40C      ``write_timing_model`` on ``odec_fast.spef``
``odec_func.sdc``       Constraints of mode ``func``       all three            ``write_sdc`` after the clock tree
``odec_shift.sdc``      Constraints of mode ``shift``      all three            ``write_sdc`` after the clock tree
======================  =================================  ===================  ==============================================

The SRAMs are timed at fast_1p32V_m55C in the fast corner, the nearest view
that the kit gives. Extraction uses the IHP rules of the OpenROAD platform
(``IHP_rcx_patterns.rules``) and the via resistance of the kit's technology
LEF, as sign-off does. The rules are nominal, so the slow and fast files
scale every capacitance by the kit's spread and leave resistance as
extracted. The three files name their nets alike and can be read on
``odec.v``. Read there, 226 drivers carry no parasitics because they drive
nothing: 34 unread inputs and the 192 read-data outputs of the survivor
macros' write ports.

Each timing model is written in a session with its corner alone, because a
session with several corners gives every model the slow clock-to-output
times. The clock tree is propagated and its insertion delay stands in the
models as clock-tree-path arcs of ``clk`` and ``axi_clk``. The models leave
out the SDC's driving cells, since ``write_timing_model`` would otherwise
count the input buffer's delay into every arc (about 0.1 ns on the clock
pins at the slow corner) and the parent counts its own driver again. Port
delays, loads and derates are left out as well. The models hold the arcs of
``func``, so ``test_mode`` and ``scan_en`` have no arcs, nor have the unread
inputs and the two constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``).
``VDD`` and ``VSS`` appear as input pins without arcs. The ``shift`` mode is
timed on the netlist, parasitics and ``odec_shift.sdc``.

The SDC files keep the driving cells and loads of sign-off. Their port
budgets count from one register clock pin each (``-reference_pin``), chosen
as the one nearest the mean clock arrival at all three corners. The LEF
obstructs every layer from Metal1 to TopMetal2 over the whole block. Its
``VDD`` and ``VSS`` pins are the TopMetal2 straps of section 7, and the run
fails if either is missing.

3 Clocks
========

The block takes both clocks on ports and makes no clock of its own. Their
periods in the two modes are given below.

=============  ===========================  ==================================
Clock          ``func``                     ``shift``
=============  ===========================  ==================================
``clk``        8.203 ns (121.905 MHz)       40 ns (25 MHz)
``axi_clk``    16.406 ns, ``clk`` by two    40 ns, the same clock as ``clk``
=============  ===========================  ==================================

``axi_clk`` must be made from ``clk`` by two outside the block, with its
rising edges on rising edges of ``clk``. In ``func`` the block's SDC declares
it as a generated clock of the ``clk`` port, as follows::

    create_clock -name clk -period 8.203 [get_ports clk]
    create_generated_clock -name axi_clk -source [get_ports clk] \
      -divide_by 2 [get_ports axi_clk]

Paths between the two domains are timed as synchronous paths with no
synchronizer, so the parent must deliver the two clocks with their rising
edges aligned at the block's ports. Any offset between them at the ports is
taken from those paths. The SDC sets 0.25 ns of setup and 0.05 ns of hold
uncertainty on both clocks and 5% early and late derates. The clock tree
is propagated in every view. Its targets are an insertion delay of at most
2.7 ns and a skew within 0.6 ns over the sinks of both clocks, and the
figures as built are in the README with the run that made them. The
structure of the tree is given in the ODEC Specification, section 5.4.

4 Resets
========

Each domain has its own active-low reset, asynchronous to the port, with a
two-stage synchronizer on its own clock. The resets are listed below.

=============  =============  ===============  =======================  =========================
Port           Clock          Synchronizer     Assertion and release    Low for at least
=============  =============  ===============  =======================  =========================
``rst_n``      ``clk``        ``u_rst_core``   second ``clk`` edge      3 ``clk`` cycles
                                               after the input changes  (24.6 ns in ``func``)
``axi_rst_n``  ``axi_clk``    ``u_rst_axi``    second ``axi_clk`` edge  3 ``axi_clk`` cycles
                                               after the input changes  (49.2 ns in ``func``)
=============  =============  ===============  =======================  =========================

The clock must run while its reset is low, because the synchronizer flops
have no reset of their own. Either reset may be applied alone. A core reset
clears the decoder and leaves the register file serving. An AXI reset returns
the registers to their defaults and leaves decoding running with every layer
enabled. *ODEC Interface Specification*, section 4, gives the outcome at the
ports. In test mode the raw reset inputs drive the flops directly.

The SDC bounds each reset input by one core period to its first stage, with
clock latency left out, and drops the hold check, because the inputs have no
clock::

    set_max_delay 8.203 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports

5 Port budgets
==============

Each budget is the delay that the parent may use outside the block, counted
from the mean clock arrival at the block's registers. An input may arrive up
to its budget after the clock edge, and an output must be captured with no
more than its budget outside. Minimum delays are 0 ns. The budgets are given
below.

================================  ===========  =========  ==========  ========
Ports                             Clock        Input      Output      Mode
================================  ===========  =========  ==========  ========
``sb_*``                          ``clk``      3.3 ns     3.3 ns      func
``tmcc_*``                        ``clk``      3.3 ns                 func
``ts_*``                          ``clk``      4.1 ns     4.1 ns      func
``s_axi_*``, ``irq``              ``axi_clk``  7.4 ns     7.4 ns      func
``scan_in``, ``scan_out`` 0 to 6  ``clk``      2.0 ns     2.0 ns      func
``scan_in``, ``scan_out`` 7       ``axi_clk``  2.0 ns     2.0 ns      func
All ports, ``scan_en`` included   as above     10 ns      10 ns       shift
================================  ===========  =========  ==========  ========

The budgets of ``sb_ready`` and ``ts_ready`` are those of their interfaces.
The TS budget is the larger because the TS multiplexer is across the die. In
``func`` ``test_mode`` and ``scan_en`` are held at 0, and in ``shift``
``test_mode`` is held at 1. Every input is driven by ``sg13g2_buf_4`` and
every port, inputs included, carries 20 fF in the block's timing. The fan-out
limit is 8 on every net, clocks included. No combinational path runs from an
input port to an output port.

6 Pins
======

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the
north and south edges. Their regions are given below in die coordinates.

==================================  ======  ======  ==============================================
Ports                               Edge    Layer   Region
==================================  ======  ======  ==============================================
``sb_*``, ``tmcc_*``                West    Metal3  Within 350 um of mid-height
``ts_*``                            East    Metal3  Within 150 um of mid-height
``clk``, ``rst_n``, ``axi_clk``,    North   Metal4  Within 40 um of mid-width
``axi_rst_n``
``s_axi_*``, ``irq``                North   Metal4  From x 1,332.9 to 20 um short of the east core
                                                    edge
``test_mode``, ``scan_en``,         South   Metal4  A 300 um span ending 40 um west of the codeword
``scan_in``, ``scan_out``                           buffer (x 1,068.8 to 1,368.8 in the first
                                                    placement)
==================================  ======  ======  ==============================================

Pins are at least 2 um apart. The flow routes signals inside the block on
Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only power.

7 Supply
========

The block has one supply pair, VDD and VSS. Its supply pins are its TopMetal2
straps, which run east to west across the full width of the block, 2.20 um
wide, with a pitch of 75.60 um for each net and VDD and VSS alternating. The
parent joins them on TopMetal2. Inside, TopMetal1 straps at the same pitch
feed the Metal1 rails, and Metal5 straps over each SRAM reach its Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, all on VDD and VSS).

The block is signed off against a static drop of 3% of the supply on each
rail at the workload's power, fed at its TopMetal2 pins. Drops at the two
levels add, so the 3% limit is shared between them, and the parent must leave
this block its share. The drop of the parent's grid up to these pins plus the
block's own drop must stay within the chip's limit. The block's drop, its
power at the workload and its idle power are given for each revision in
section 11.

8 Test
======

The block is tested by full scan. The test ports and their use are given
below.

=============  ==================================================================
Port           Use
=============  ==================================================================
``test_mode``  1 through shift and capture. Opens the root clock gates and passes
               the raw reset inputs straight to the flops
``scan_en``    1 in shift, 0 in capture. Opens every leaf clock gate
``scan_in``    Chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``axi_clk``
``scan_out``   Chain outputs, each driven by a buffer beside the chain's last flop
=============  ==================================================================

Shift runs at 25 MHz, with ``clk`` and ``axi_clk`` driven by one clock with
aligned edges. Capture runs at the same frequency on functional paths. The
tester holds ``rst_n`` and ``axi_rst_n`` high through shift and capture,
because in test mode they reach the flops' reset pins directly. In the first
placement the seven ``clk`` chains held 779 or 778 flops and the ``axi_clk``
chain 339. The chains are stitched by location. Their order changes with
every placement and is taken from the scan chain order file of the build.
The first stage of each reset synchronizer sits on its chain just ahead of
its second stage. The SRAM macros are not on the chains and have no test
access. The project's scan-shift check shifts a pattern through every chain
of each revision's final netlist.

9 Macros
========

The nine macros are the kit's SRAMs, placed inside the block and not seen at
its boundary. They are listed below with their placement in core coordinates
in the first placement.

=============  ================================  ======  ==========================
Instance       Macro                             Orient  Lower-left corner (um)
=============  ================================  ======  ==========================
u_surv_a1      RM_IHPSG13_2P_256x32_c2_bm_bist   R0      580.00, 1,220.94
u_surv_a0      RM_IHPSG13_2P_256x32_c2_bm_bist   MX      580.00, 982.80
u_surv_b1      RM_IHPSG13_2P_256x32_c2_bm_bist   R0      580.00, 782.46
u_surv_b0      RM_IHPSG13_2P_256x32_c2_bm_bist   MX      580.00, 544.32
u_surv_c1      RM_IHPSG13_2P_256x32_c2_bm_bist   R0      580.00, 343.98
u_surv_c0      RM_IHPSG13_2P_256x32_c2_bm_bist   MX      580.00, 105.84
u_dint_bank1   RM_IHPSG13_1P_512x32_c2_bm_bist   R0      1,442.88, 782.46
u_dint_bank0   RM_IHPSG13_1P_512x32_c2_bm_bist   MX      1,442.88, 487.62
u_cw_buf       RM_IHPSG13_2P_256x32_c2_bm_bist   MX      1,398.72, 0.00
=============  ================================  ======  ==========================

Every macro sits behind a wrapper that ties its BIST inputs inactive and
``A_DLY`` and ``B_DLY`` to 1, and registers its read data at the macro's pin
edge. The timing uses the kit's slow and fast Liberty views of the macros, so
no figure rests on a typical-only view.

10 Late changes
===============

Two functional changes are planned after netlist freeze. Each is taken on the
routed database with the clock tree frozen, with at most 150 cells added and
300 existing cells moved, and its new flops join existing clock-tree leaves
and scan chains. Each is proved equivalent to its changed RTL, signed off
again and delivered as a revision of its own with its own views. Neither adds
or moves a port. The changes are listed below.

=======  ==================================================================  ===========================
Change   Function                                                            Region kept
=======  ==================================================================  ===========================
1        A layer whose input buffer is more than three-quarters full takes   Context issue logic
         priority over round robin at the context issue. About 70 gates
         and two flops in front of the ACS context select
2        An uncorrectable packet also sets the transport error indicator     Packet output and register
         (bit 7 of its second byte) when a new control bit is set. About     file
         25 gates and one flop. The bit is an ``axi_clk`` register, bit 3
         of ``CTRL``
=======  ==================================================================  ===========================

Each change is a patch in ``eco/`` (RTL and testbench), specified in the
ODEC Specification, section 9, and the ODEC Interface Specification, section
5. ``make eco1`` and ``make eco2`` apply it to a copy of the tree, synthesize
the copy with the base's script, patch the base's routed database and route
the change, so that either revision can be shipped alone. Each revision has
its own sign-off configuration (``signoff/odec_eco1.toml``,
``signoff/odec_eco2.toml``) with the base's limits, a frozen clock tree, pins
and outline, and goals of at most 150 cells added and 300 moved. The base RTL
already brings the fill counts of the input buffers to the ports of the issue
unit, and ``CTRL`` bit 3 is reserved in the base for the second change. Three square regions of 140 um are kept at about 30% cell density, one
on the context issue logic, one on the packet output and one on the register
file, so that the new cells can be placed beside the logic that they change.
Every leaf of the clock tree holds at most seven registers, so each region
has leaves with a free sink, ``clk`` leaves by the context issue and the
packet output and ``axi_clk`` leaves by the register file. The clock-tree
stage records them in ``reports/clock_leaves.json``. The first change alters only the order
in which layers are decoded, not the packets of any layer. The second changes
the data of uncorrectable packets only while software sets the new bit.

11 Revisions
============

Three revisions are delivered: the base and the two late changes, each
patched into the base's routed database. Their RTL carries the decoder
repairs of commit 489d3a6 (*ODEC Outer Decoder: Specification*, sections
2.11 and 2.12), which releases 1.0 and 1.1 lack. Each revision passed
sign-off in run route_13 at commit 29b3078, on release 1.0's outline, pins
and macro placements, so the parent can take these views in place of
1.1's. No release run was made on them. Timing is sign-off's worst slack
over the paths of each mode, with the extracted parasitics of the routed
block. IR drop is sign-off's static drop at the workload's power, fed at
the TopMetal2 pins. Clock figures are the project's clock check at the slow
corner, and the idle ratio is the project's idle-power check at the
typical corner. The SRAMs are timed on the kit's slow, typical and fast
views, so no figure rests on a typical-only model. Macro power in the
workload comes from their Liberty views, which sign-off reads as they are.

The figures of the three revisions are given below.

==============================  ==================  ==================  ==================
Figure                          Base (route_13)     ECO 1 (route_13)    ECO 2 (route_13)
==============================  ==================  ==================  ==================
WNS func, slow                  0.431 ns            0.447 ns            0.432 ns
Hold func, slow                 0.144 ns            0.144 ns            0.144 ns
WNS func, typical               2.128 ns            2.128 ns            2.128 ns
Hold func, typical              0.087 ns            0.087 ns            0.087 ns
WNS func, fast                  2.784 ns            2.784 ns            2.784 ns
Hold func, fast                 0.031 ns            0.031 ns            0.031 ns
WNS shift, slow                 4.460 ns            3.675 ns            4.460 ns
Hold shift, slow                0.144 ns            0.144 ns            0.144 ns
WNS shift, typical              5.885 ns            5.445 ns            5.885 ns
Hold shift, typical             0.087 ns            0.087 ns            0.087 ns
WNS shift, fast                 6.708 ns            6.464 ns            6.708 ns
Hold shift, fast                0.031 ns            0.031 ns            0.031 ns
IR drop, VDD                    0.13%               0.13%               0.13%
Workload power                  27.18 mW            27.22 mW            27.18 mW
Idle ratio                      13.20%              13.24%              13.21%
Skew, slow                      0.431 ns            0.433 ns            0.431 ns
Insertion delay, slow           2.397 ns            2.399 ns            2.397 ns
Cells added / moved                                 85 / 1              24 / 0
==============================  ==================  ==================  ==================

TNS is 0 in every mode and corner of the three revisions, since no path
fails. The base's clock figures at typical and fast are 1.536 and 1.041 ns
of insertion and 0.313 and 0.237 ns of skew. Release 1.1's base had
25.80 mW of workload power, an idle ratio of 13.24%, 2.400 ns of insertion
and 0.428 ns of skew (run route_11), and release 1.0's base 33.65 mW,
14.88%, 2.612 ns and 0.430 ns (run route_07).
