# sign-off settings that release 1.1 and its functional ECO share

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# the chip grid reaches the block's M9 pins through bumps of 16 um on a 50 um pitch for each rail,
# so each net is fed at the three straps under each of its bumps
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 27.46, 33.0], ["M9", 32.86, 33.0], ["M9", 38.26, 33.0], ["M9", 76.06, 33.0], ["M9", 81.46, 33.0], ["M9", 86.86, 33.0],
  ["M9", 124.66, 33.0], ["M9", 130.06, 33.0], ["M9", 135.46, 33.0], ["M9", 178.66, 33.0], ["M9", 184.06, 33.0], ["M9", 189.46, 33.0],
  ["M9", 227.26, 33.0], ["M9", 232.66, 33.0], ["M9", 238.06, 33.0], ["M9", 27.46, 83.0], ["M9", 32.86, 83.0], ["M9", 38.26, 83.0],
  ["M9", 76.06, 83.0], ["M9", 81.46, 83.0], ["M9", 86.86, 83.0], ["M9", 124.66, 83.0], ["M9", 130.06, 83.0], ["M9", 135.46, 83.0],
  ["M9", 178.66, 83.0], ["M9", 184.06, 83.0], ["M9", 189.46, 83.0], ["M9", 227.26, 83.0], ["M9", 232.66, 83.0], ["M9", 238.06, 83.0],
  ["M9", 27.46, 133.0], ["M9", 32.86, 133.0], ["M9", 38.26, 133.0], ["M9", 76.06, 133.0], ["M9", 81.46, 133.0], ["M9", 86.86, 133.0],
  ["M9", 124.66, 133.0], ["M9", 130.06, 133.0], ["M9", 135.46, 133.0], ["M9", 178.66, 133.0], ["M9", 184.06, 133.0], ["M9", 189.46, 133.0],
  ["M9", 227.26, 133.0], ["M9", 232.66, 133.0], ["M9", 238.06, 133.0],
]
sources.VSS = [
  ["M9", 51.76, 33.0], ["M9", 57.16, 33.0], ["M9", 62.56, 33.0], ["M9", 100.36, 33.0], ["M9", 105.76, 33.0], ["M9", 111.16, 33.0],
  ["M9", 148.96, 33.0], ["M9", 154.36, 33.0], ["M9", 159.76, 33.0], ["M9", 202.96, 33.0], ["M9", 208.36, 33.0], ["M9", 213.76, 33.0],
  ["M9", 246.16, 33.0], ["M9", 251.56, 33.0], ["M9", 256.96, 33.0], ["M9", 51.76, 83.0], ["M9", 57.16, 83.0], ["M9", 62.56, 83.0],
  ["M9", 100.36, 83.0], ["M9", 105.76, 83.0], ["M9", 111.16, 83.0], ["M9", 148.96, 83.0], ["M9", 154.36, 83.0], ["M9", 159.76, 83.0],
  ["M9", 202.96, 83.0], ["M9", 208.36, 83.0], ["M9", 213.76, 83.0], ["M9", 246.16, 83.0], ["M9", 251.56, 83.0], ["M9", 256.96, 83.0],
  ["M9", 51.76, 133.0], ["M9", 57.16, 133.0], ["M9", 62.56, 133.0], ["M9", 100.36, 133.0], ["M9", 105.76, 133.0], ["M9", 111.16, 133.0],
  ["M9", 148.96, 133.0], ["M9", 154.36, 133.0], ["M9", 159.76, 133.0], ["M9", 202.96, 133.0], ["M9", 208.36, 133.0], ["M9", 213.76, 133.0],
  ["M9", 246.16, 133.0], ["M9", 251.56, 133.0], ["M9", 256.96, 133.0],
]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# restricted kit, made by scripts/make_kit.tcl
[[corner]]
name = "SS"
lib = [
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
lib = [
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
lib = [
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

# fixed fields of the read address channel
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
  "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_arid[2]"]
reason = "requests are 32-byte aligned incrementing bursts of one or two 32-byte beats with fixed cache and protection fields, and at PLANES = 3 the highest ID is 8"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "SLVERR and DECERR both set rresp[1], which alone raises the error event"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous outside the block"

[[crossing]]
scheme = "static"
from = ["cfg_ring_base", "cfg_ring_size"]
reason = "the ring location is held by the integration while core_rst_n is low and is only read after the reset ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_request.request", "u_pix_cross_reset.cross_rst"]
reason = "each domain's reset is seen by the other through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_timing_gen.vblank_toggle", "u_timing_gen.start_req_toggle", "u_timing_gen.su_done_toggle", "u_timing_gen.underflow_toggle", "u_timing_gen.line_late_toggle", "u_config.answer_toggle", "u_config.timing_req_toggle"]
reason = "toggles, one edge per event"

# synthesis merges the top bit of the read pointer's Gray code with the same bit of its binary count
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray", "u_pixel_fifo.read_gray", "u_pixel_fifo.read_count[6]"]
reason = "Gray pointers of the pixel fifo"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_kind", "u_config.answer_frame", "u_config.answer_first", "u_config.answer_last", "u_config.timing_req"]
reason = "words held in the core, taken on the pixel side only after the answer or timing toggle that follows them has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_timing_gen.start_req_frame", "u_timing_gen.vblank_timing_taken"]
reason = "bits held on the pixel side, read by the core only on the edge of the start request or vblank toggle that follows them"
