# the top as built by the layout flow and as changed by an ECO: supplies, modes, the tile macro, port budgets,
# scan and crossings
# each bump feeds the M9 straps of its rail under its 20 um pad (checkerboard at 50 um), taken at five points on each
[power]
sources.VDD = [
  ["M9", 5.49, 6.37], ["M9", 5.49, 10.37], ["M9", 5.49, 14.37], ["M9", 5.49, 18.37], ["M9", 5.49, 22.37], ["M9", 12.29, 6.37], ["M9", 12.29, 10.37], ["M9", 12.29, 14.37], ["M9", 12.29, 18.37], ["M9", 12.29, 22.37], ["M9", 19.09, 6.37], ["M9", 19.09, 10.37], ["M9", 19.09, 14.37], ["M9", 19.09, 18.37], ["M9", 19.09, 22.37],
  ["M9", 105.49, 6.37], ["M9", 105.49, 10.37], ["M9", 105.49, 14.37], ["M9", 105.49, 18.37], ["M9", 105.49, 22.37], ["M9", 112.29, 6.37], ["M9", 112.29, 10.37], ["M9", 112.29, 14.37], ["M9", 112.29, 18.37], ["M9", 112.29, 22.37], ["M9", 119.09, 6.37], ["M9", 119.09, 10.37], ["M9", 119.09, 14.37], ["M9", 119.09, 18.37], ["M9", 119.09, 22.37],
  ["M9", 205.49, 6.37], ["M9", 205.49, 10.37], ["M9", 205.49, 14.37], ["M9", 205.49, 18.37], ["M9", 205.49, 22.37], ["M9", 212.29, 6.37], ["M9", 212.29, 10.37], ["M9", 212.29, 14.37], ["M9", 212.29, 18.37], ["M9", 212.29, 22.37], ["M9", 219.09, 6.37], ["M9", 219.09, 10.37], ["M9", 219.09, 14.37], ["M9", 219.09, 18.37], ["M9", 219.09, 22.37],
  ["M9", 55.49, 56.37], ["M9", 55.49, 60.37], ["M9", 55.49, 64.37], ["M9", 55.49, 68.37], ["M9", 55.49, 72.37], ["M9", 62.29, 56.37], ["M9", 62.29, 60.37], ["M9", 62.29, 64.37], ["M9", 62.29, 68.37], ["M9", 62.29, 72.37], ["M9", 69.09, 56.37], ["M9", 69.09, 60.37], ["M9", 69.09, 64.37], ["M9", 69.09, 68.37], ["M9", 69.09, 72.37],
  ["M9", 155.49, 56.37], ["M9", 155.49, 60.37], ["M9", 155.49, 64.37], ["M9", 155.49, 68.37], ["M9", 155.49, 72.37], ["M9", 162.29, 56.37], ["M9", 162.29, 60.37], ["M9", 162.29, 64.37], ["M9", 162.29, 68.37], ["M9", 162.29, 72.37], ["M9", 169.09, 56.37], ["M9", 169.09, 60.37], ["M9", 169.09, 64.37], ["M9", 169.09, 68.37], ["M9", 169.09, 72.37],
  ["M9", 255.49, 56.37], ["M9", 255.49, 60.37], ["M9", 255.49, 64.37], ["M9", 255.49, 68.37], ["M9", 255.49, 72.37], ["M9", 262.29, 56.37], ["M9", 262.29, 60.37], ["M9", 262.29, 64.37], ["M9", 262.29, 68.37], ["M9", 262.29, 72.37], ["M9", 269.09, 56.37], ["M9", 269.09, 60.37], ["M9", 269.09, 64.37], ["M9", 269.09, 68.37], ["M9", 269.09, 72.37],
  ["M9", 5.49, 106.37], ["M9", 5.49, 110.37], ["M9", 5.49, 114.37], ["M9", 5.49, 118.37], ["M9", 5.49, 122.37], ["M9", 12.29, 106.37], ["M9", 12.29, 110.37], ["M9", 12.29, 114.37], ["M9", 12.29, 118.37], ["M9", 12.29, 122.37], ["M9", 19.09, 106.37], ["M9", 19.09, 110.37], ["M9", 19.09, 114.37], ["M9", 19.09, 118.37], ["M9", 19.09, 122.37],
  ["M9", 105.49, 106.37], ["M9", 105.49, 110.37], ["M9", 105.49, 114.37], ["M9", 105.49, 118.37], ["M9", 105.49, 122.37], ["M9", 112.29, 106.37], ["M9", 112.29, 110.37], ["M9", 112.29, 114.37], ["M9", 112.29, 118.37], ["M9", 112.29, 122.37], ["M9", 119.09, 106.37], ["M9", 119.09, 110.37], ["M9", 119.09, 114.37], ["M9", 119.09, 118.37], ["M9", 119.09, 122.37],
  ["M9", 205.49, 106.37], ["M9", 205.49, 110.37], ["M9", 205.49, 114.37], ["M9", 205.49, 118.37], ["M9", 205.49, 122.37], ["M9", 212.29, 106.37], ["M9", 212.29, 110.37], ["M9", 212.29, 114.37], ["M9", 212.29, 118.37], ["M9", 212.29, 122.37], ["M9", 219.09, 106.37], ["M9", 219.09, 110.37], ["M9", 219.09, 114.37], ["M9", 219.09, 118.37], ["M9", 219.09, 122.37],
  ["M9", 55.49, 156.37], ["M9", 55.49, 160.37], ["M9", 55.49, 164.37], ["M9", 55.49, 168.37], ["M9", 55.49, 172.37], ["M9", 62.29, 156.37], ["M9", 62.29, 160.37], ["M9", 62.29, 164.37], ["M9", 62.29, 168.37], ["M9", 62.29, 172.37], ["M9", 69.09, 156.37], ["M9", 69.09, 160.37], ["M9", 69.09, 164.37], ["M9", 69.09, 168.37], ["M9", 69.09, 172.37],
  ["M9", 155.49, 156.37], ["M9", 155.49, 160.37], ["M9", 155.49, 164.37], ["M9", 155.49, 168.37], ["M9", 155.49, 172.37], ["M9", 162.29, 156.37], ["M9", 162.29, 160.37], ["M9", 162.29, 164.37], ["M9", 162.29, 168.37], ["M9", 162.29, 172.37], ["M9", 169.09, 156.37], ["M9", 169.09, 160.37], ["M9", 169.09, 164.37], ["M9", 169.09, 168.37], ["M9", 169.09, 172.37],
  ["M9", 255.49, 156.37], ["M9", 255.49, 160.37], ["M9", 255.49, 164.37], ["M9", 255.49, 168.37], ["M9", 255.49, 172.37], ["M9", 262.29, 156.37], ["M9", 262.29, 160.37], ["M9", 262.29, 164.37], ["M9", 262.29, 168.37], ["M9", 262.29, 172.37], ["M9", 269.09, 156.37], ["M9", 269.09, 160.37], ["M9", 269.09, 164.37], ["M9", 269.09, 168.37], ["M9", 269.09, 172.37],
]
sources.VSS = [
  ["M9", 58.29, 6.37], ["M9", 58.29, 10.37], ["M9", 58.29, 14.37], ["M9", 58.29, 18.37], ["M9", 58.29, 22.37], ["M9", 65.09, 6.37], ["M9", 65.09, 10.37], ["M9", 65.09, 14.37], ["M9", 65.09, 18.37], ["M9", 65.09, 22.37], ["M9", 71.89, 6.37], ["M9", 71.89, 10.37], ["M9", 71.89, 14.37], ["M9", 71.89, 18.37], ["M9", 71.89, 22.37],
  ["M9", 158.29, 6.37], ["M9", 158.29, 10.37], ["M9", 158.29, 14.37], ["M9", 158.29, 18.37], ["M9", 158.29, 22.37], ["M9", 165.09, 6.37], ["M9", 165.09, 10.37], ["M9", 165.09, 14.37], ["M9", 165.09, 18.37], ["M9", 165.09, 22.37], ["M9", 171.89, 6.37], ["M9", 171.89, 10.37], ["M9", 171.89, 14.37], ["M9", 171.89, 18.37], ["M9", 171.89, 22.37],
  ["M9", 258.29, 6.37], ["M9", 258.29, 10.37], ["M9", 258.29, 14.37], ["M9", 258.29, 18.37], ["M9", 258.29, 22.37], ["M9", 265.09, 6.37], ["M9", 265.09, 10.37], ["M9", 265.09, 14.37], ["M9", 265.09, 18.37], ["M9", 265.09, 22.37], ["M9", 271.89, 6.37], ["M9", 271.89, 10.37], ["M9", 271.89, 14.37], ["M9", 271.89, 18.37], ["M9", 271.89, 22.37],
  ["M9", 8.29, 56.37], ["M9", 8.29, 60.37], ["M9", 8.29, 64.37], ["M9", 8.29, 68.37], ["M9", 8.29, 72.37], ["M9", 15.09, 56.37], ["M9", 15.09, 60.37], ["M9", 15.09, 64.37], ["M9", 15.09, 68.37], ["M9", 15.09, 72.37], ["M9", 21.89, 56.37], ["M9", 21.89, 60.37], ["M9", 21.89, 64.37], ["M9", 21.89, 68.37], ["M9", 21.89, 72.37],
  ["M9", 108.29, 56.37], ["M9", 108.29, 60.37], ["M9", 108.29, 64.37], ["M9", 108.29, 68.37], ["M9", 108.29, 72.37], ["M9", 115.09, 56.37], ["M9", 115.09, 60.37], ["M9", 115.09, 64.37], ["M9", 115.09, 68.37], ["M9", 115.09, 72.37], ["M9", 121.89, 56.37], ["M9", 121.89, 60.37], ["M9", 121.89, 64.37], ["M9", 121.89, 68.37], ["M9", 121.89, 72.37],
  ["M9", 208.29, 56.37], ["M9", 208.29, 60.37], ["M9", 208.29, 64.37], ["M9", 208.29, 68.37], ["M9", 208.29, 72.37], ["M9", 215.09, 56.37], ["M9", 215.09, 60.37], ["M9", 215.09, 64.37], ["M9", 215.09, 68.37], ["M9", 215.09, 72.37], ["M9", 221.89, 56.37], ["M9", 221.89, 60.37], ["M9", 221.89, 64.37], ["M9", 221.89, 68.37], ["M9", 221.89, 72.37],
  ["M9", 58.29, 106.37], ["M9", 58.29, 110.37], ["M9", 58.29, 114.37], ["M9", 58.29, 118.37], ["M9", 58.29, 122.37], ["M9", 65.09, 106.37], ["M9", 65.09, 110.37], ["M9", 65.09, 114.37], ["M9", 65.09, 118.37], ["M9", 65.09, 122.37], ["M9", 71.89, 106.37], ["M9", 71.89, 110.37], ["M9", 71.89, 114.37], ["M9", 71.89, 118.37], ["M9", 71.89, 122.37],
  ["M9", 158.29, 106.37], ["M9", 158.29, 110.37], ["M9", 158.29, 114.37], ["M9", 158.29, 118.37], ["M9", 158.29, 122.37], ["M9", 165.09, 106.37], ["M9", 165.09, 110.37], ["M9", 165.09, 114.37], ["M9", 165.09, 118.37], ["M9", 165.09, 122.37], ["M9", 171.89, 106.37], ["M9", 171.89, 110.37], ["M9", 171.89, 114.37], ["M9", 171.89, 118.37], ["M9", 171.89, 122.37],
  ["M9", 258.29, 106.37], ["M9", 258.29, 110.37], ["M9", 258.29, 114.37], ["M9", 258.29, 118.37], ["M9", 258.29, 122.37], ["M9", 265.09, 106.37], ["M9", 265.09, 110.37], ["M9", 265.09, 114.37], ["M9", 265.09, 118.37], ["M9", 265.09, 122.37], ["M9", 271.89, 106.37], ["M9", 271.89, 110.37], ["M9", 271.89, 114.37], ["M9", 271.89, 118.37], ["M9", 271.89, 122.37],
  ["M9", 8.29, 156.37], ["M9", 8.29, 160.37], ["M9", 8.29, 164.37], ["M9", 8.29, 168.37], ["M9", 8.29, 172.37], ["M9", 15.09, 156.37], ["M9", 15.09, 160.37], ["M9", 15.09, 164.37], ["M9", 15.09, 168.37], ["M9", 15.09, 172.37], ["M9", 21.89, 156.37], ["M9", 21.89, 160.37], ["M9", 21.89, 164.37], ["M9", 21.89, 168.37], ["M9", 21.89, 172.37],
  ["M9", 108.29, 156.37], ["M9", 108.29, 160.37], ["M9", 108.29, 164.37], ["M9", 108.29, 168.37], ["M9", 108.29, 172.37], ["M9", 115.09, 156.37], ["M9", 115.09, 160.37], ["M9", 115.09, 164.37], ["M9", 115.09, 168.37], ["M9", 115.09, 172.37], ["M9", 121.89, 156.37], ["M9", 121.89, 160.37], ["M9", 121.89, 164.37], ["M9", 121.89, 168.37], ["M9", 121.89, 172.37],
  ["M9", 208.29, 156.37], ["M9", 208.29, 160.37], ["M9", 208.29, 164.37], ["M9", 208.29, 168.37], ["M9", 208.29, 172.37], ["M9", 215.09, 156.37], ["M9", 215.09, 160.37], ["M9", 215.09, 164.37], ["M9", 215.09, 168.37], ["M9", 215.09, 172.37], ["M9", 221.89, 156.37], ["M9", 221.89, 160.37], ["M9", 221.89, 164.37], ["M9", 221.89, 168.37], ["M9", 221.89, 172.37],
]

[[mode]]
name = "func"
sdc = ["constraints/rename_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_shift.sdc"]

[[macro]]
name = "rename_tile"
lef = "build/pnr/rename_tile/results/asap7/rename_tile/base/rename_tile.lef"
gds = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.gds"
lib = { slow = "build/pnr/rename_tile/results/asap7/rename_tile/base/rename_tile_slow.lib", fast = "build/pnr/rename_tile/results/asap7/rename_tile/base/rename_tile_fast.lib", typical = "build/pnr/rename_tile/results/asap7/rename_tile/base/rename_tile_typ.lib" }

# the locked limits give the scan ports a budget in shift only; in func they carry nothing and are held to the decode and dispatch budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.err_clear", "u_apb.hold", "u_apb.map_request", "u_cond_block.err_open", "u_events.err_retire", "u_ingress.err_credit", "u_reset.stages[2]", "u_readout.map_ack"]
reason = "level mode bits, sticky error bits, the last stage of the core reset pipeline as the reset status, and the map readout's request and acknowledge, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_reset_sync.stages"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.map_tile", "u_apb.map_entry"]
to = ["u_readout.tile", "u_readout.ro_index"]
reason = "the readout address is held by the APB side from before the request until the acknowledge, and the core side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_readout.map_data", "u_readout.map_error"]
to = ["u_apb.prdata_q", "u_apb.pslverr_q"]
reason = "the readout data and its error bit are held by the core side from before the acknowledge until the request falls, and the APB side takes them on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CTRL holds two bits, so the write data above bit 1 is not stored"
