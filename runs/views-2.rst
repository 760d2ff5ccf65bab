views-2: the Liberty model against the block on the release layout
===================================================================

We repeated the comparison of views-1 on the layout of route-6
(``build/rel1``, the flow of the release commit) with ``make
handoff-compare``, a target of its own beside ``make handoff``
(``flow/handoff_compare.tcl`` and ``flow/handoff_compare.py``). Flat is the routed netlist with its extracted
parasitics at the corner, and model is the Liberty cell alone in a netlist
that joins each of its pins to a port (``flow/handoff_wrapper.py``). Each runs
in a session of its own with only its corner's libraries, from
``sdc/func_CORNER.sdc`` without ``set_driving_cell``, the SDC that the model
was written from. Every port delay is removed, and then one port at a time
gets a delay of 0 outside, on ``clk`` or, for the register port, on
``cfg_clk``. Clock uncertainty is set to 0 and the 5% derate stays, so each
figure is the block's own. Setup is how long before the clock edge at the
block's clock pin an input must arrive, hold how long after that edge it must
stay, and the output figures run from that edge. The arc row is the path from
``iommu_snoop_valid`` to ``iommu_cmd_ready`` alone.

All in ps, flat / model.

============================================ =============== =============== =============== ===============
input                                        setup, slow     hold, slow      setup, fast     hold, fast
============================================ =============== =============== =============== ===============
``iommu_cmd_valid``                          151.6 / 151.6   123.3 / 123.3   69.5 / 69.5     82.8 / 82.8
``iommu_cmd_data[0]``                        -44.7 / -44.7   117.2 / 117.2   -46.6 / -46.6   90.7 / 90.7
``iommu_cmd_data[127]``                      -37.0 / -37.0   115.5 / 115.5   -44.9 / -44.8   90.4 / 90.4
``iommu_snoop_valid``                        170.3 / 170.3   129.9 / 129.9   76.1 / 76.1     84.4 / 84.4
``iommu_snoop_data[0]``                      -50.2 / -50.2   121.2 / 121.2   -46.2 / -46.2   90.2 / 90.2
``iommu_cpl_ready``                          256.4 / 256.4   127.3 / 127.3   118.3 / 118.3   79.0 / 79.0
``rp_desc_ready``                            152.6 / 152.6   88.7 / 88.7     87.3 / 87.3     59.9 / 59.9
``rp_cpl_valid``                             137.4 / 137.4   94.3 / 94.3     67.0 / 67.0     64.7 / 64.7
``rp_cpl_data[0]``                           -60.0 / -60.0   148.4 / 148.4   -44.2 / -44.2   93.1 / 93.1
``rp_cpl_data[50]``                          -37.9 / -37.9   128.5 / 128.5   -41.5 / -41.5   92.0 / 92.0
``reg_req``                                  61.3 / 61.3     -6.1 / -6.1     23.9 / 23.9     9.2 / 9.2
``reg_write``                                85.4 / 85.4     -11.0 / -11.0   31.9 / 31.9     7.5 / 7.5
``reg_addr[0]``                              85.1 / 85.1     -10.8 / -10.8   31.8 / 31.8     7.3 / 7.3
``reg_wdata[0]``                             82.6 / 82.6     -7.8 / -7.8     30.2 / 30.2     9.6 / 9.6
============================================ =============== =============== =============== ===============

============================================ =============== =============== =============== ===============
output                                       max, slow       min, slow       max, fast       min, fast
============================================ =============== =============== =============== ===============
``iommu_cmd_ready``                          647.5 / 648.1   419.3 / 419.3   339.0 / 339.5   223.5 / 223.3
``iommu_cpl_valid``                          686.1 / 686.8   411.3 / 411.3   386.0 / 386.6   224.5 / 224.5
``iommu_cpl_data[0]``                        499.4 / 499.6   413.9 / 413.9   258.1 / 258.4   221.7 / 221.7
``iommu_snoop_ready``                        609.9 / 610.2   394.7 / 394.7   319.0 / 319.3   215.9 / 215.9
``rp_desc_valid``                            524.2 / 524.5   447.7 / 447.6   274.1 / 274.5   236.1 / 236.0
``rp_desc_data[0]``                          504.8 / 505.1   428.0 / 428.0   262.2 / 262.5   226.3 / 226.3
``rp_desc_data[126]``                        386.4 / 386.7   324.9 / 324.9   207.6 / 207.8   178.6 / 178.6
``rp_cpl_ready``                             618.7 / 619.3   383.9 / 383.9   348.6 / 348.9   217.3 / 217.2
``reg_ack``                                  267.1 / 267.4   217.0 / 217.0   133.6 / 133.8   112.8 / 112.8
``reg_rdata[0]``                             267.9 / 268.1   219.7 / 219.7   132.9 / 133.0   113.0 / 113.0
============================================ =============== =============== =============== ===============

============================================ =============== =============== =============== ===============
arc                                          max, slow       min, slow       max, fast       min, fast
============================================ =============== =============== =============== ===============
``iommu_snoop_valid>iommu_cmd_ready``        99.2 / 99.2     79.1 / 79.1     51.8 / 51.8     42.3 / 42.3
============================================ =============== =============== =============== ===============


The model is at most 0.7 ps from flat timing at the slow corner and 0.6 ps at
the fast one, over the 25 ports and arcs, and every difference is on the
pessimistic side: no setup or hold of the model is shorter than flat, no
latest output change is earlier and no earliest output change is later.

Against route-5 (the same script run by hand on ``build/fix7``), only the hold
of the inputs whose paths took hold buffers moved: ``iommu_snoop_valid`` needs
84.4 ps of hold at the fast corner where it needed 99.3, and ``rp_cpl_valid``
64.7 ps where it needed 72.0. Every other figure moved by 0.1 ps at most.

What the model leaves out is as views-1 lists: the crossings between
``cfg_clk`` and ``clk``, the mbist and shift modes (``test_mode`` and
``scan_en`` are held at 0, so those pins have no arcs), the inputs and outputs
that the layout leaves unconnected, and the hold of the two resets. The die
times those from the netlist and SPEF with the mode's SDC.

The comparison stops rather than print a partial table, and was seen to: a
line with a figure missing, a port left out of one session's file, and a
netlist without the block's module for the wrapper each ended it with an
error.

Not checked: the model was not read in a die, and no port other than the 24
in the tables was compared.
