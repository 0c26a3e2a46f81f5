# spare cells of the metal-only change, written by flow/eco_spares.py from the changed cones of
# the resynthesised netlist; the metal stage connects exactly what this file lists.
# cell SPARE KIND CLUSTER PIN=NET.. distance UM (mean distance to the cells it connects to)
# NET: port:NAME:- (behind its port buffer), cell:INSTANCE:PIN or gate:INSTANCE:PIN (a layout
# net by its driver), new:NAME (a net of the change), tie:0 (the cluster's tie net), clock:NAME
# wires of the change, as half the perimeter of each net's box: 960.6 um
cell spare_input_INVx2_0 INVx2 input A=gate:_21762_:Y Y=new:_02_ distance 5.3
cell spare_input_INVx2_1 INVx2 input A=gate:_21763_:Y Y=new:_01_ distance 4.7
cell spare_input_NAND2x1_0 NAND2x1 input A=gate:load_slew29860:Y B=port:axi_arvalid:- Y=new:_04_ distance 17.9
cell spare_input_NAND2x1_1 NAND2x1 input A=new:_04_ B=new:_04_ Y=new:_06_ distance 0.9
cell spare_input_NOR2x1_0 NOR2x1 input A=new:register1_qn B=new:_02_ Y=new:endpoint0 distance 98.0
cell spare_input_NOR2x1_1 NOR2x1 input A=new:register0_qn B=new:_01_ Y=new:endpoint1 distance 5.0
cell spare_input_OAI22x1_0 OAI22x1 input A1=new:_04_ A2=new:_05_ B1=new:_06_ B2=new:register0_qn Y=new:endpoint3 distance 37.8
cell spare_input_SDFHx1_0 SDFHx1 input D=new:endpoint3 QN=new:register0_qn CLK=clock:cfg_clk register=u_axi_regfile.read_error$_DFFE_PP_ distance 1.1
cell spare_read_NOR2x1_1 NOR2x1 read A=port:axi_awaddr[5]:- B=port:axi_awaddr[6]:- Y=new:_09_ distance 27.4
cell spare_regfile_AOI22x1_0 AOI22x1 regfile A1=new:_07_ A2=new:register1_qn B1=new:_08_ B2=new:_09_ Y=new:endpoint4 distance 36.0
cell spare_regfile_BUFx2_0 BUFx2 regfile A=new:_05__driver Y=new:_05_ distance 92.9
cell spare_regfile_BUFx2_1 BUFx2 regfile A=new:register1_qn_driver Y=new:register1_qn distance 62.3
cell spare_regfile_INVx2_0 INVx2 regfile A=gate:rebuffer38464:Y Y=new:_07_ distance 34.3
cell spare_regfile_INVx2_1 INVx2 regfile A=gate:eco_0:Y Y=new:_03_ distance 67.5
cell spare_regfile_NAND2x1_0 NAND2x1 regfile A=gate:_34829_:Y B=new:_03_ Y=new:endpoint2 distance 41.9
cell spare_regfile_NOR2x1_0 NOR2x1 regfile A=gate:rebuffer37585:Y B=port:axi_araddr[5]:- Y=new:_05__driver distance 41.1
cell spare_regfile_NOR2x1_1 NOR2x1 regfile A=port:axi_awaddr[7]:- B=new:_07_ Y=new:_08_ distance 1.4
cell spare_regfile_SDFHx1_0 SDFHx1 regfile D=new:endpoint4 QN=new:register1_qn_driver CLK=clock:cfg_clk register=u_axi_regfile.write_error$_DFFE_PP_ distance 0.8
endpoint port:axi_bresp[1] new:endpoint0
endpoint port:axi_rresp[1] new:endpoint1
endpoint u_axi_regfile.read_data[0]$_DFFE_PP_/D new:endpoint2
cluster channel0 used 0 left AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 INVx2=2 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 SDFHx1=1
cluster channel1 used 0 left AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 INVx2=2 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 SDFHx1=1
cluster channel2 used 0 left AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 INVx2=2 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 SDFHx1=1
cluster channel3 used 0 left AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 INVx2=2 NAND2x1=2 NOR2x1=2 OAI21x1=1 OAI22x1=1 SDFHx1=1
cluster input used 8 left AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 INVx2=0 NAND2x1=0 NOR2x1=0 OAI21x1=1 OAI22x1=0 SDFHx1=0
cluster read used 1 left AO22x1=1 AOI21x1=1 AOI22x1=1 BUFx2=2 INVx2=2 NAND2x1=2 NOR2x1=1 OAI21x1=1 OAI22x1=1 SDFHx1=1
cluster regfile used 9 left AO22x1=1 AOI21x1=1 AOI22x1=0 BUFx2=0 INVx2=0 NAND2x1=1 NOR2x1=0 OAI21x1=1 OAI22x1=1 SDFHx1=0
