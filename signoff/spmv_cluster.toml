include = ["signoff/spmv_cluster.limits.toml", "signoff/spmv_cluster.lane_$lane.toml", "signoff/spmv_cluster.bumps.toml"]
design = "design.json"

# the lane's views: "hardened" once its layout has written them, "early" before (-D lane=early)
[vars]
lane = "hardened"

[files]
synth = "build/synth/spmv_cluster/spmv_cluster.v"
def = "build/flow/cluster/results/asap7/spmv_cluster/base/6_final.def"
gds = "build/flow/cluster/results/asap7/spmv_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_cluster.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/spmv_cluster.mbist.sdc"]

# x segment buffers inside the lanes
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# row-pointer buffer, and the lanes' FIFOs and partial-sum buffers
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# reorder buffers
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# scan flops are swapped in after the floorplan and the chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# pad resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "outside pins, released through a two-flop reset synchronizer in their own domain"

# request fields, held stable while the request is high (listed ahead of the request, whose name they extend)
[[crossing]]
scheme = "qualified"
from = ["u_regs_ahb.core_req_index*", "u_regs_ahb.core_req_write*", "u_regs_ahb.core_req_wdata*"]
reason = "loaded before the request rises and held until the acknowledge falls"

# register access request, fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_ahb.core_req*"]
reason = "four-phase request level, two-flop synchronizer in the core domain"

# read data, held stable while the acknowledge is high (listed ahead of the acknowledge)
[[crossing]]
scheme = "qualified"
from = ["u_regs_core.core_ack_rdata*"]
reason = "loaded before the acknowledge rises and held until the request falls"

# acknowledge, core ready and the memory test result, core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core.core_ack*", "u_regs_core.core_ready*", "u_mbist.mbist_done*", "u_mbist.mbist_fail*"]
reason = "levels, each through a two-flop synchronizer in the fabric domain"

# reserved bits of the row-sum word: the reorder buffers hold only the sum
[[allow]]
what = "constant_output"
names = [
  "rs_data[96]", "rs_data[97]", "rs_data[98]", "rs_data[99]", "rs_data[100]", "rs_data[101]",
  "rs_data[102]", "rs_data[103]", "rs_data[104]", "rs_data[105]", "rs_data[106]", "rs_data[107]",
  "rs_data[108]", "rs_data[109]", "rs_data[110]", "rs_data[111]", "rs_data[112]", "rs_data[113]",
  "rs_data[114]", "rs_data[115]", "rs_data[116]", "rs_data[117]", "rs_data[118]", "rs_data[119]",
  "rs_data[120]", "rs_data[121]", "rs_data[122]", "rs_data[123]", "rs_data[124]", "rs_data[125]",
  "rs_data[126]", "rs_data[127]",
]
reason = "rs_data[127:96] is reserved and driven low"

# bus signals that a word-only register slave has no use for
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
  "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_htrans[0]", "ahb_hburst", "ahb_hprot",
]
reason = "registers are decoded from ahb_haddr[11:2], a transfer is told by ahb_htrans[1] alone, and burst and protection information is ignored"

# record bits that no beat kind uses: column bits 29 to 17 of a nonzero, and the same bits of header and pointer beats
[[allow]]
what = "unread_input"
names = [
  "nz_data[81]", "nz_data[82]", "nz_data[83]", "nz_data[84]", "nz_data[85]", "nz_data[86]",
  "nz_data[87]", "nz_data[88]", "nz_data[89]", "nz_data[90]", "nz_data[91]", "nz_data[92]",
  "nz_data[93]", "nz_data[209]", "nz_data[210]", "nz_data[211]", "nz_data[212]", "nz_data[213]",
  "nz_data[214]", "nz_data[215]", "nz_data[216]", "nz_data[217]", "nz_data[218]", "nz_data[219]",
  "nz_data[220]", "nz_data[221]", "nz_data[337]", "nz_data[338]", "nz_data[339]", "nz_data[340]",
  "nz_data[341]", "nz_data[342]", "nz_data[343]", "nz_data[344]", "nz_data[345]", "nz_data[346]",
  "nz_data[347]", "nz_data[348]", "nz_data[349]", "nz_data[465]", "nz_data[466]", "nz_data[467]",
  "nz_data[468]", "nz_data[469]", "nz_data[470]", "nz_data[471]", "nz_data[472]", "nz_data[473]",
  "nz_data[474]", "nz_data[475]", "nz_data[476]", "nz_data[477]",
]
reason = "the distributor stores 115 of the 128 bits of each slot; the lane uses column bits 7 to 0 and the pointers' end offsets have 17 bits"

