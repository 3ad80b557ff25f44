.. ============================================================================
.. layout_1_6.rst
.. Release 1.6: the top laid out again from its RTL
.. ============================================================================

The Top Laid Out Again
======================

Release 1.6's RTL holds ``STATUS.core_reset`` and the sequencer's restart mark, so the top
could not keep release 1.5's layout and was laid out again by release 1.4's flow at eight
threads (run top_1_6). The tile's synthesis gave the same netlist, so make kept its layout,
and its final DEF, GDS and netlist are release 1.4's (``d5014533``, ``12e4a722``,
``4fdd5800``). The top's figures below come from the whole sign-off (run signoff_top_1_6a,
then signoff_top_1_6 with ``--record`` on the same layout) and the project's checks (run
checks_1_6). Release 1.4's come from signoff_top_1_4 and checks_1_4.

=============================================  ==================  ==================
Figure                                         Release 1.4         Release 1.6
=============================================  ==================  ==================
setup at SS, func                              +38.4 ps            +47.8 ps
hold at FF, func and shift                     +9.6 and +9.3 ps    +9.2 and +8.4 ps
flat setup at SS, func                         +37.6 ps            +40.7 ps
flat hold at FF, func and shift                +9.0 and +9.3 ps    +9.2 and +9.2 ps
tile clock pins apart, SS / TT / FF            5.5 / 5.7 / 6.3     11.1 / 10.3 / 10.4
top registers against earliest flops           +6.3 / -1.5 / -5.2  +7.4 / +1.3 / -1.7
insertion at SS                                482.8 ps            488.9 ps
block skew at SS                               34.2 ps             39.3 ps
top's part of the latest tile pin at SS        309.0 ps            315.3 ps
top's own non-spare cells (at most 26,910)     26,743              26,887
synthesized logic                              11,192              11,328
hold buffers                                   2,017               1,782
clock tree cells                               325                 506
drop, VDD / VSS                                0.885% / 0.961%     0.964% / 0.899%
power at the workload                          144.8 mW            145.5 mW
=============================================  ==================  ==================

Every target holds. The tile clock pins lie 10 to 11 ps apart, against release 1.4's 6 ps,
within the 12.5 ps target; the cause of the wider spread was not traced. The top's own cells
leave 23 cells of margin to 26,910.

Pin places
----------

The pin placer places the ports inside the same edge regions and in the same order, but the
new netlist moved 589 of the 1,192 signal pins along their edges: the 579 ``m_axis_*`` pins by
3.584 um south, four ``scan_out`` pins and six west control and clock pins by 0.256 to 5.632
um. The outline, macro places, bumps and supply pins are release 1.4's.

A floorplan that read release 1.4's pin places from a file written from release 1.4's final
DEF (run pins_1_6) kept every pin but missed setup at SS by 7.4 ps in the layout tool's final
timing. The failing path runs from ``u_register_port/access_data[0]`` (``reg_clk``) to
``u_register_file/inverse_length[24]`` under the crossing's 1,176 ps bound, and 790 ps of it are
buffers, most of them hold buffers for shift mode, where ``scan_clk`` drives both domains and the
register domain's tree runs ahead. The same path met its bound in run top_1_6, so the miss came
from where the hold repair put its buffers on the other placement. The timing ECO stage on the
routed layout was not tried, since the placer's own pin places met every target, and that form
was not kept. The pin moves are listed for the chip in the integration notes, section 12.1.
