# Moray-REM slice top level, settings of every database

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rem_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rem_slice.shift.sdc"]

# Port budgets in both modes, where the specification's own are for the functional mode only
# or leave a port out: each handshake return takes its interface's budget, and each scan port its clock's.
[[timing.port]]
name = ["s_axis_*", "report_ready"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["report_*", "s_axis_tready"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*", "scan_in[19]", "scan_out[19]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]

# Drivers and loads at every port: the neighbouring blocks of the processor
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Supply sources
# The slice sits under the package's micro-bump array: 16 um pads at a 40 um pitch in both directions,
# VDD and VSS alternating as a checkerboard, so each rail has a bump every 80 um along a row or column.
# A pad lands on the M9 straps of its rail that pass under it, each fed here at five points along the pad.
[power]
sources.VDD = [
  ["M9", 18.320, 17.355], ["M9", 18.320, 21.355], ["M9", 18.320, 25.355], ["M9", 18.320, 29.355], ["M9", 18.320, 33.355],
  ["M9", 10.320, 17.355], ["M9", 10.320, 21.355], ["M9", 10.320, 25.355], ["M9", 10.320, 29.355], ["M9", 10.320, 33.355],
  ["M9", 18.320, 97.355], ["M9", 18.320, 101.355], ["M9", 18.320, 105.355], ["M9", 18.320, 109.355], ["M9", 18.320, 113.355],
  ["M9", 10.320, 97.355], ["M9", 10.320, 101.355], ["M9", 10.320, 105.355], ["M9", 10.320, 109.355], ["M9", 10.320, 113.355],
  ["M9", 18.320, 177.355], ["M9", 18.320, 181.355], ["M9", 18.320, 185.355], ["M9", 18.320, 189.355], ["M9", 18.320, 193.355],
  ["M9", 10.320, 177.355], ["M9", 10.320, 181.355], ["M9", 10.320, 185.355], ["M9", 10.320, 189.355], ["M9", 10.320, 193.355],
  ["M9", 18.320, 257.355], ["M9", 18.320, 261.355], ["M9", 18.320, 265.355], ["M9", 18.320, 269.355], ["M9", 18.320, 273.355],
  ["M9", 10.320, 257.355], ["M9", 10.320, 261.355], ["M9", 10.320, 265.355], ["M9", 10.320, 269.355], ["M9", 10.320, 273.355],
  ["M9", 18.320, 337.355], ["M9", 18.320, 341.355], ["M9", 18.320, 345.355], ["M9", 18.320, 349.355], ["M9", 18.320, 353.355],
  ["M9", 10.320, 337.355], ["M9", 10.320, 341.355], ["M9", 10.320, 345.355], ["M9", 10.320, 349.355], ["M9", 10.320, 353.355],
  ["M9", 50.320, 57.355], ["M9", 50.320, 61.355], ["M9", 50.320, 65.355], ["M9", 50.320, 69.355], ["M9", 50.320, 73.355],
  ["M9", 58.320, 57.355], ["M9", 58.320, 61.355], ["M9", 58.320, 65.355], ["M9", 58.320, 69.355], ["M9", 58.320, 73.355],
  ["M9", 50.320, 137.355], ["M9", 50.320, 141.355], ["M9", 50.320, 145.355], ["M9", 50.320, 149.355], ["M9", 50.320, 153.355],
  ["M9", 58.320, 137.355], ["M9", 58.320, 141.355], ["M9", 58.320, 145.355], ["M9", 58.320, 149.355], ["M9", 58.320, 153.355],
  ["M9", 50.320, 217.355], ["M9", 50.320, 221.355], ["M9", 50.320, 225.355], ["M9", 50.320, 229.355], ["M9", 50.320, 233.355],
  ["M9", 58.320, 217.355], ["M9", 58.320, 221.355], ["M9", 58.320, 225.355], ["M9", 58.320, 229.355], ["M9", 58.320, 233.355],
  ["M9", 50.320, 297.355], ["M9", 50.320, 301.355], ["M9", 50.320, 305.355], ["M9", 50.320, 309.355], ["M9", 50.320, 313.355],
  ["M9", 58.320, 297.355], ["M9", 58.320, 301.355], ["M9", 58.320, 305.355], ["M9", 58.320, 309.355], ["M9", 58.320, 313.355],
  ["M9", 90.320, 17.355], ["M9", 90.320, 21.355], ["M9", 90.320, 25.355], ["M9", 90.320, 29.355], ["M9", 90.320, 33.355],
  ["M9", 98.320, 17.355], ["M9", 98.320, 21.355], ["M9", 98.320, 25.355], ["M9", 98.320, 29.355], ["M9", 98.320, 33.355],
  ["M9", 90.320, 97.355], ["M9", 90.320, 101.355], ["M9", 90.320, 105.355], ["M9", 90.320, 109.355], ["M9", 90.320, 113.355],
  ["M9", 98.320, 97.355], ["M9", 98.320, 101.355], ["M9", 98.320, 105.355], ["M9", 98.320, 109.355], ["M9", 98.320, 113.355],
  ["M9", 90.320, 177.355], ["M9", 90.320, 181.355], ["M9", 90.320, 185.355], ["M9", 90.320, 189.355], ["M9", 90.320, 193.355],
  ["M9", 98.320, 177.355], ["M9", 98.320, 181.355], ["M9", 98.320, 185.355], ["M9", 98.320, 189.355], ["M9", 98.320, 193.355],
  ["M9", 90.320, 257.355], ["M9", 90.320, 261.355], ["M9", 90.320, 265.355], ["M9", 90.320, 269.355], ["M9", 90.320, 273.355],
  ["M9", 98.320, 257.355], ["M9", 98.320, 261.355], ["M9", 98.320, 265.355], ["M9", 98.320, 269.355], ["M9", 98.320, 273.355],
  ["M9", 90.320, 337.355], ["M9", 90.320, 341.355], ["M9", 90.320, 345.355], ["M9", 90.320, 349.355], ["M9", 90.320, 353.355],
  ["M9", 98.320, 337.355], ["M9", 98.320, 341.355], ["M9", 98.320, 345.355], ["M9", 98.320, 349.355], ["M9", 98.320, 353.355],
  ["M9", 130.320, 57.355], ["M9", 130.320, 61.355], ["M9", 130.320, 65.355], ["M9", 130.320, 69.355], ["M9", 130.320, 73.355],
  ["M9", 138.320, 57.355], ["M9", 138.320, 61.355], ["M9", 138.320, 65.355], ["M9", 138.320, 69.355], ["M9", 138.320, 73.355],
  ["M9", 130.320, 137.355], ["M9", 130.320, 141.355], ["M9", 130.320, 145.355], ["M9", 130.320, 149.355], ["M9", 130.320, 153.355],
  ["M9", 138.320, 137.355], ["M9", 138.320, 141.355], ["M9", 138.320, 145.355], ["M9", 138.320, 149.355], ["M9", 138.320, 153.355],
  ["M9", 130.320, 217.355], ["M9", 130.320, 221.355], ["M9", 130.320, 225.355], ["M9", 130.320, 229.355], ["M9", 130.320, 233.355],
  ["M9", 138.320, 217.355], ["M9", 138.320, 221.355], ["M9", 138.320, 225.355], ["M9", 138.320, 229.355], ["M9", 138.320, 233.355],
  ["M9", 130.320, 297.355], ["M9", 130.320, 301.355], ["M9", 130.320, 305.355], ["M9", 130.320, 309.355], ["M9", 130.320, 313.355],
  ["M9", 138.320, 297.355], ["M9", 138.320, 301.355], ["M9", 138.320, 305.355], ["M9", 138.320, 309.355], ["M9", 138.320, 313.355],
  ["M9", 170.320, 17.355], ["M9", 170.320, 21.355], ["M9", 170.320, 25.355], ["M9", 170.320, 29.355], ["M9", 170.320, 33.355],
  ["M9", 178.320, 17.355], ["M9", 178.320, 21.355], ["M9", 178.320, 25.355], ["M9", 178.320, 29.355], ["M9", 178.320, 33.355],
  ["M9", 170.320, 97.355], ["M9", 170.320, 101.355], ["M9", 170.320, 105.355], ["M9", 170.320, 109.355], ["M9", 170.320, 113.355],
  ["M9", 178.320, 97.355], ["M9", 178.320, 101.355], ["M9", 178.320, 105.355], ["M9", 178.320, 109.355], ["M9", 178.320, 113.355],
  ["M9", 170.320, 177.355], ["M9", 170.320, 181.355], ["M9", 170.320, 185.355], ["M9", 170.320, 189.355], ["M9", 170.320, 193.355],
  ["M9", 178.320, 177.355], ["M9", 178.320, 181.355], ["M9", 178.320, 185.355], ["M9", 178.320, 189.355], ["M9", 178.320, 193.355],
  ["M9", 170.320, 257.355], ["M9", 170.320, 261.355], ["M9", 170.320, 265.355], ["M9", 170.320, 269.355], ["M9", 170.320, 273.355],
  ["M9", 178.320, 257.355], ["M9", 178.320, 261.355], ["M9", 178.320, 265.355], ["M9", 178.320, 269.355], ["M9", 178.320, 273.355],
  ["M9", 170.320, 337.355], ["M9", 170.320, 341.355], ["M9", 170.320, 345.355], ["M9", 170.320, 349.355], ["M9", 170.320, 353.355],
  ["M9", 178.320, 337.355], ["M9", 178.320, 341.355], ["M9", 178.320, 345.355], ["M9", 178.320, 349.355], ["M9", 178.320, 353.355],
]
sources.VSS = [
  ["M9", 14.320, 57.355], ["M9", 14.320, 61.355], ["M9", 14.320, 65.355], ["M9", 14.320, 69.355], ["M9", 14.320, 73.355],
  ["M9", 22.320, 57.355], ["M9", 22.320, 61.355], ["M9", 22.320, 65.355], ["M9", 22.320, 69.355], ["M9", 22.320, 73.355],
  ["M9", 6.320, 57.355], ["M9", 6.320, 61.355], ["M9", 6.320, 65.355], ["M9", 6.320, 69.355], ["M9", 6.320, 73.355],
  ["M9", 14.320, 137.355], ["M9", 14.320, 141.355], ["M9", 14.320, 145.355], ["M9", 14.320, 149.355], ["M9", 14.320, 153.355],
  ["M9", 22.320, 137.355], ["M9", 22.320, 141.355], ["M9", 22.320, 145.355], ["M9", 22.320, 149.355], ["M9", 22.320, 153.355],
  ["M9", 6.320, 137.355], ["M9", 6.320, 141.355], ["M9", 6.320, 145.355], ["M9", 6.320, 149.355], ["M9", 6.320, 153.355],
  ["M9", 14.320, 217.355], ["M9", 14.320, 221.355], ["M9", 14.320, 225.355], ["M9", 14.320, 229.355], ["M9", 14.320, 233.355],
  ["M9", 22.320, 217.355], ["M9", 22.320, 221.355], ["M9", 22.320, 225.355], ["M9", 22.320, 229.355], ["M9", 22.320, 233.355],
  ["M9", 6.320, 217.355], ["M9", 6.320, 221.355], ["M9", 6.320, 225.355], ["M9", 6.320, 229.355], ["M9", 6.320, 233.355],
  ["M9", 14.320, 297.355], ["M9", 14.320, 301.355], ["M9", 14.320, 305.355], ["M9", 14.320, 309.355], ["M9", 14.320, 313.355],
  ["M9", 22.320, 297.355], ["M9", 22.320, 301.355], ["M9", 22.320, 305.355], ["M9", 22.320, 309.355], ["M9", 22.320, 313.355],
  ["M9", 6.320, 297.355], ["M9", 6.320, 301.355], ["M9", 6.320, 305.355], ["M9", 6.320, 309.355], ["M9", 6.320, 313.355],
  ["M9", 46.320, 17.355], ["M9", 46.320, 21.355], ["M9", 46.320, 25.355], ["M9", 46.320, 29.355], ["M9", 46.320, 33.355],
  ["M9", 54.320, 17.355], ["M9", 54.320, 21.355], ["M9", 54.320, 25.355], ["M9", 54.320, 29.355], ["M9", 54.320, 33.355],
  ["M9", 62.320, 17.355], ["M9", 62.320, 21.355], ["M9", 62.320, 25.355], ["M9", 62.320, 29.355], ["M9", 62.320, 33.355],
  ["M9", 46.320, 97.355], ["M9", 46.320, 101.355], ["M9", 46.320, 105.355], ["M9", 46.320, 109.355], ["M9", 46.320, 113.355],
  ["M9", 54.320, 97.355], ["M9", 54.320, 101.355], ["M9", 54.320, 105.355], ["M9", 54.320, 109.355], ["M9", 54.320, 113.355],
  ["M9", 62.320, 97.355], ["M9", 62.320, 101.355], ["M9", 62.320, 105.355], ["M9", 62.320, 109.355], ["M9", 62.320, 113.355],
  ["M9", 46.320, 177.355], ["M9", 46.320, 181.355], ["M9", 46.320, 185.355], ["M9", 46.320, 189.355], ["M9", 46.320, 193.355],
  ["M9", 54.320, 177.355], ["M9", 54.320, 181.355], ["M9", 54.320, 185.355], ["M9", 54.320, 189.355], ["M9", 54.320, 193.355],
  ["M9", 62.320, 177.355], ["M9", 62.320, 181.355], ["M9", 62.320, 185.355], ["M9", 62.320, 189.355], ["M9", 62.320, 193.355],
  ["M9", 46.320, 257.355], ["M9", 46.320, 261.355], ["M9", 46.320, 265.355], ["M9", 46.320, 269.355], ["M9", 46.320, 273.355],
  ["M9", 54.320, 257.355], ["M9", 54.320, 261.355], ["M9", 54.320, 265.355], ["M9", 54.320, 269.355], ["M9", 54.320, 273.355],
  ["M9", 62.320, 257.355], ["M9", 62.320, 261.355], ["M9", 62.320, 265.355], ["M9", 62.320, 269.355], ["M9", 62.320, 273.355],
  ["M9", 46.320, 337.355], ["M9", 46.320, 341.355], ["M9", 46.320, 345.355], ["M9", 46.320, 349.355], ["M9", 46.320, 353.355],
  ["M9", 54.320, 337.355], ["M9", 54.320, 341.355], ["M9", 54.320, 345.355], ["M9", 54.320, 349.355], ["M9", 54.320, 353.355],
  ["M9", 62.320, 337.355], ["M9", 62.320, 341.355], ["M9", 62.320, 345.355], ["M9", 62.320, 349.355], ["M9", 62.320, 353.355],
  ["M9", 102.320, 57.355], ["M9", 102.320, 61.355], ["M9", 102.320, 65.355], ["M9", 102.320, 69.355], ["M9", 102.320, 73.355],
  ["M9", 86.320, 57.355], ["M9", 86.320, 61.355], ["M9", 86.320, 65.355], ["M9", 86.320, 69.355], ["M9", 86.320, 73.355],
  ["M9", 94.320, 57.355], ["M9", 94.320, 61.355], ["M9", 94.320, 65.355], ["M9", 94.320, 69.355], ["M9", 94.320, 73.355],
  ["M9", 102.320, 137.355], ["M9", 102.320, 141.355], ["M9", 102.320, 145.355], ["M9", 102.320, 149.355], ["M9", 102.320, 153.355],
  ["M9", 86.320, 137.355], ["M9", 86.320, 141.355], ["M9", 86.320, 145.355], ["M9", 86.320, 149.355], ["M9", 86.320, 153.355],
  ["M9", 94.320, 137.355], ["M9", 94.320, 141.355], ["M9", 94.320, 145.355], ["M9", 94.320, 149.355], ["M9", 94.320, 153.355],
  ["M9", 102.320, 217.355], ["M9", 102.320, 221.355], ["M9", 102.320, 225.355], ["M9", 102.320, 229.355], ["M9", 102.320, 233.355],
  ["M9", 86.320, 217.355], ["M9", 86.320, 221.355], ["M9", 86.320, 225.355], ["M9", 86.320, 229.355], ["M9", 86.320, 233.355],
  ["M9", 94.320, 217.355], ["M9", 94.320, 221.355], ["M9", 94.320, 225.355], ["M9", 94.320, 229.355], ["M9", 94.320, 233.355],
  ["M9", 102.320, 297.355], ["M9", 102.320, 301.355], ["M9", 102.320, 305.355], ["M9", 102.320, 309.355], ["M9", 102.320, 313.355],
  ["M9", 86.320, 297.355], ["M9", 86.320, 301.355], ["M9", 86.320, 305.355], ["M9", 86.320, 309.355], ["M9", 86.320, 313.355],
  ["M9", 94.320, 297.355], ["M9", 94.320, 301.355], ["M9", 94.320, 305.355], ["M9", 94.320, 309.355], ["M9", 94.320, 313.355],
  ["M9", 126.320, 17.355], ["M9", 126.320, 21.355], ["M9", 126.320, 25.355], ["M9", 126.320, 29.355], ["M9", 126.320, 33.355],
  ["M9", 134.320, 17.355], ["M9", 134.320, 21.355], ["M9", 134.320, 25.355], ["M9", 134.320, 29.355], ["M9", 134.320, 33.355],
  ["M9", 142.320, 17.355], ["M9", 142.320, 21.355], ["M9", 142.320, 25.355], ["M9", 142.320, 29.355], ["M9", 142.320, 33.355],
  ["M9", 126.320, 97.355], ["M9", 126.320, 101.355], ["M9", 126.320, 105.355], ["M9", 126.320, 109.355], ["M9", 126.320, 113.355],
  ["M9", 134.320, 97.355], ["M9", 134.320, 101.355], ["M9", 134.320, 105.355], ["M9", 134.320, 109.355], ["M9", 134.320, 113.355],
  ["M9", 142.320, 97.355], ["M9", 142.320, 101.355], ["M9", 142.320, 105.355], ["M9", 142.320, 109.355], ["M9", 142.320, 113.355],
  ["M9", 126.320, 177.355], ["M9", 126.320, 181.355], ["M9", 126.320, 185.355], ["M9", 126.320, 189.355], ["M9", 126.320, 193.355],
  ["M9", 134.320, 177.355], ["M9", 134.320, 181.355], ["M9", 134.320, 185.355], ["M9", 134.320, 189.355], ["M9", 134.320, 193.355],
  ["M9", 142.320, 177.355], ["M9", 142.320, 181.355], ["M9", 142.320, 185.355], ["M9", 142.320, 189.355], ["M9", 142.320, 193.355],
  ["M9", 126.320, 257.355], ["M9", 126.320, 261.355], ["M9", 126.320, 265.355], ["M9", 126.320, 269.355], ["M9", 126.320, 273.355],
  ["M9", 134.320, 257.355], ["M9", 134.320, 261.355], ["M9", 134.320, 265.355], ["M9", 134.320, 269.355], ["M9", 134.320, 273.355],
  ["M9", 142.320, 257.355], ["M9", 142.320, 261.355], ["M9", 142.320, 265.355], ["M9", 142.320, 269.355], ["M9", 142.320, 273.355],
  ["M9", 126.320, 337.355], ["M9", 126.320, 341.355], ["M9", 126.320, 345.355], ["M9", 126.320, 349.355], ["M9", 126.320, 353.355],
  ["M9", 134.320, 337.355], ["M9", 134.320, 341.355], ["M9", 134.320, 345.355], ["M9", 134.320, 349.355], ["M9", 134.320, 353.355],
  ["M9", 142.320, 337.355], ["M9", 142.320, 341.355], ["M9", 142.320, 345.355], ["M9", 142.320, 349.355], ["M9", 142.320, 353.355],
  ["M9", 166.320, 57.355], ["M9", 166.320, 61.355], ["M9", 166.320, 65.355], ["M9", 166.320, 69.355], ["M9", 166.320, 73.355],
  ["M9", 174.320, 57.355], ["M9", 174.320, 61.355], ["M9", 174.320, 65.355], ["M9", 174.320, 69.355], ["M9", 174.320, 73.355],
  ["M9", 182.320, 57.355], ["M9", 182.320, 61.355], ["M9", 182.320, 65.355], ["M9", 182.320, 69.355], ["M9", 182.320, 73.355],
  ["M9", 166.320, 137.355], ["M9", 166.320, 141.355], ["M9", 166.320, 145.355], ["M9", 166.320, 149.355], ["M9", 166.320, 153.355],
  ["M9", 174.320, 137.355], ["M9", 174.320, 141.355], ["M9", 174.320, 145.355], ["M9", 174.320, 149.355], ["M9", 174.320, 153.355],
  ["M9", 182.320, 137.355], ["M9", 182.320, 141.355], ["M9", 182.320, 145.355], ["M9", 182.320, 149.355], ["M9", 182.320, 153.355],
  ["M9", 166.320, 217.355], ["M9", 166.320, 221.355], ["M9", 166.320, 225.355], ["M9", 166.320, 229.355], ["M9", 166.320, 233.355],
  ["M9", 174.320, 217.355], ["M9", 174.320, 221.355], ["M9", 174.320, 225.355], ["M9", 174.320, 229.355], ["M9", 174.320, 233.355],
  ["M9", 182.320, 217.355], ["M9", 182.320, 221.355], ["M9", 182.320, 225.355], ["M9", 182.320, 229.355], ["M9", 182.320, 233.355],
  ["M9", 166.320, 297.355], ["M9", 166.320, 301.355], ["M9", 166.320, 305.355], ["M9", 166.320, 309.355], ["M9", 166.320, 313.355],
  ["M9", 174.320, 297.355], ["M9", 174.320, 301.355], ["M9", 174.320, 305.355], ["M9", 174.320, 309.355], ["M9", 174.320, 313.355],
  ["M9", 182.320, 297.355], ["M9", 182.320, 301.355], ["M9", 182.320, 305.355], ["M9", 182.320, 309.355], ["M9", 182.320, 313.355],
]

# Position store: the project's own typical view and model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# Bounds table: the kit's typical view, the project's own model
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

# Class and action tables inside the partitions
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# Long-packet, hit-order, group-sweep, hit-request and stream runs
# offset_wrap, long_hold, hit_order and each group_sweep run take about 25 s, 20 s, 5 s and 11 s
# to simulate, more than the main bench's 40 s budget leaves, and operators and random moved here
# to make room for group_hits, so they run only with the coverage and mutant checks. The hit
# checker binds to the spine's crossbar and the stream check to the spine itself, which a netlist
# no longer has, so drops, counters and backlog, which fill the crossbar's queues and the report
# FIFO, run here with them. group_hits loads all eight cells of a group as held ends and then as
# suffix ends, which takes about 2,600 APB accesses for every group of every cluster, so the main
# run loads all eight cells of the last group of each cluster only, and cells 0 and 7 of every other
# group. The three runs here load all eight cells of every group, column by column (+end_cells=0). held_prefixes (about 24 s) loads every cell but those of the last group as a held
# prefix end, and as an optional cell ahead of an end.
[[extra_bench]]
top = "rem_slice_tb"
files = ["tb/rem_tb_pkg.sv", "tb/rem_slice_tb.sv", "tb/rem_hit_check.sv", "tb/rem_stream_check.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=offset_wrap", "+test=long_hold", "+test=backlog", "+test=hit_order", "+test=drops", "+test=counters",
            "+test=operators", "+test=random", "+test=group_sweep +column=0", "+test=group_sweep +column=1",
            "+test=group_sweep +column=2", "+test=group_hits +end_cells=0 +last_round=0",
            "+test=group_hits +end_cells=0 +column=1 +last_round=0", "+test=group_hits +end_cells=0 +column=2 +last_round=0",
            "+test=held_prefixes"]

# Unread ports
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "APB addresses are word aligned, so bits 1:0 are ignored, and the slave takes an access from apb_sel alone and answers through apb_ready wait states, so apb_enable adds nothing"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request*"]
reason = "the APB request, raised only while the acknowledge is low"

[[crossing]]
scheme = "qualified"
from = ["u_apb/hold_*"]
reason = "target, index and write data held from the request's rise until the acknowledge is seen, so the core reads them only after the synchronised request"

# Core to APB answers
[[crossing]]
scheme = "synchroniser"
from = ["u_config/acknowledge*", "u_core_reset/u_sync/rst_n_sync*", "u_core_reset/core_rst_n*"]
reason = "the acknowledge of the handshake, and the core's reset state that the APB side checks before it raises a request"

[[crossing]]
scheme = "qualified"
from = ["u_config/response_*"]
reason = "read data and error held while the acknowledge is high, taken by the APB side once the synchronised acknowledge is seen"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser"

# Core scan inputs in functional mode, where the SDC drops their setup
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_cluster*.scan_in"]
modes = ["func"]
reason = "with scan_en held low every flop that a core scan input reaches takes it only at a deselected SI pin, inside the partitions as at the top; scripts/flat_timing.tcl checks each endpoint on the final netlists of both levels"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the flow swaps the top's own flops for scan flops and stitches three core chains and one APB chain after synthesis"
