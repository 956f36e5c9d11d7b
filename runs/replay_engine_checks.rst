.. =====================================================================
.. replay_engine_checks.rst  Flow checks seen to fail on bad inputs
.. =====================================================================

=======================================
Flow checks seen to fail on bad inputs
=======================================

1. Cases
========

Each check of the partition flow was run once on an input with a known
fault, on the placed layout of run 4. The cases and what each check
printed are listed below.

=========================  ===============================================  ===========================================
Check                      Bad input                                        Result
=========================  ===============================================  ===========================================
floorplan check            ``rd_req`` moved to the south edge               ``FAIL pin_edges ... rd_req (483.12, 0.00)``
stage check, constraints   no output delay on ``out_valid``                 ``There is 1 unconstrained endpoint.``,
                                                                            flow stopped
stage check, supplies      scan output buffers added after the supply       ``4 supply pins are unconnected``,
                           nets were joined                                 flow stopped
constraint reading         ``rd_word[*]`` misspelled in the SDC             ``port 'rd_wurd[*]' not found``,
                                                                            flow stopped
equivalence                one ``sg13g2_nand2_1`` of the placed netlist     not equivalent at ``rd_addr[0]``, the
                           made a ``sg13g2_nor2_1``                         changed gate named as the suspect
=========================  ===============================================  ===========================================

The moved pin is made by ``tests/cases/wrong_pin_edge.tcl`` and runs in
every CI run. The missing supply connection was a real fault of the
first scan stitching, which added the scan output buffers after the
supply nets had been joined. A ``global_connect`` after the stitch
mended it, and the check has passed since.

2. Not checked
==============

The other cases were run by hand once and are not part of CI. The
early sign-off run is not tested here, since it belongs to the sign-off
command.
