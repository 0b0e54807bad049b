# ============================================================================
# wpq_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/wpq_top.limits.toml"
design   = "design.json"
patience = 3                       # the flat top holds about 120,000 cells

[files]
synth = "build/wpq_top/1_synth.v"
odb   = "build/wpq_top/final.odb"
gds   = "build/wpq_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wpq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wpq_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan pins are timed as host pins in functional mode and take 40% of the
# shift period in shift mode. In shift mode the other pins keep their
# functional budgets, of which the host pins' is the least.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The grid is fed at the supply bumps, 16 um pads on a 40 um grid, at every
# point of their M9 straps under each pad.
[power]
# --- feed points, written by flow/power_sources.py from the power-grid stage ---
sources.VDD = [
  ["M9", 17.456, 12.384],
  ["M9", 17.456, 16.384],
  ["M9", 17.456, 20.384],
  ["M9", 17.456, 24.384],
  ["M9", 9.456, 12.384],
  ["M9", 9.456, 16.384],
  ["M9", 9.456, 20.384],
  ["M9", 9.456, 24.384],
  ["M9", 97.456, 12.384],
  ["M9", 97.456, 16.384],
  ["M9", 97.456, 20.384],
  ["M9", 97.456, 24.384],
  ["M9", 89.456, 12.384],
  ["M9", 89.456, 16.384],
  ["M9", 89.456, 20.384],
  ["M9", 89.456, 24.384],
  ["M9", 177.456, 12.384],
  ["M9", 177.456, 16.384],
  ["M9", 177.456, 20.384],
  ["M9", 177.456, 24.384],
  ["M9", 169.456, 12.384],
  ["M9", 169.456, 16.384],
  ["M9", 169.456, 20.384],
  ["M9", 169.456, 24.384],
  ["M9", 257.456, 12.384],
  ["M9", 257.456, 16.384],
  ["M9", 257.456, 20.384],
  ["M9", 257.456, 24.384],
  ["M9", 249.456, 12.384],
  ["M9", 249.456, 16.384],
  ["M9", 249.456, 20.384],
  ["M9", 249.456, 24.384],
  ["M9", 57.456, 48.384],
  ["M9", 57.456, 52.384],
  ["M9", 57.456, 56.384],
  ["M9", 57.456, 60.384],
  ["M9", 57.456, 64.384],
  ["M9", 49.456, 48.384],
  ["M9", 49.456, 52.384],
  ["M9", 49.456, 56.384],
  ["M9", 49.456, 60.384],
  ["M9", 49.456, 64.384],
  ["M9", 137.456, 48.384],
  ["M9", 137.456, 52.384],
  ["M9", 137.456, 56.384],
  ["M9", 137.456, 60.384],
  ["M9", 137.456, 64.384],
  ["M9", 129.456, 48.384],
  ["M9", 129.456, 52.384],
  ["M9", 129.456, 56.384],
  ["M9", 129.456, 60.384],
  ["M9", 129.456, 64.384],
  ["M9", 217.456, 48.384],
  ["M9", 217.456, 52.384],
  ["M9", 217.456, 56.384],
  ["M9", 217.456, 60.384],
  ["M9", 217.456, 64.384],
  ["M9", 209.456, 48.384],
  ["M9", 209.456, 52.384],
  ["M9", 209.456, 56.384],
  ["M9", 209.456, 60.384],
  ["M9", 209.456, 64.384],
  ["M9", 17.456, 88.384],
  ["M9", 17.456, 92.384],
  ["M9", 17.456, 96.384],
  ["M9", 17.456, 100.384],
  ["M9", 17.456, 104.384],
  ["M9", 9.456, 88.384],
  ["M9", 9.456, 92.384],
  ["M9", 9.456, 96.384],
  ["M9", 9.456, 100.384],
  ["M9", 9.456, 104.384],
  ["M9", 97.456, 88.384],
  ["M9", 97.456, 92.384],
  ["M9", 97.456, 96.384],
  ["M9", 97.456, 100.384],
  ["M9", 97.456, 104.384],
  ["M9", 89.456, 88.384],
  ["M9", 89.456, 92.384],
  ["M9", 89.456, 96.384],
  ["M9", 89.456, 100.384],
  ["M9", 89.456, 104.384],
  ["M9", 177.456, 88.384],
  ["M9", 177.456, 92.384],
  ["M9", 177.456, 96.384],
  ["M9", 177.456, 100.384],
  ["M9", 177.456, 104.384],
  ["M9", 169.456, 88.384],
  ["M9", 169.456, 92.384],
  ["M9", 169.456, 96.384],
  ["M9", 169.456, 100.384],
  ["M9", 169.456, 104.384],
  ["M9", 257.456, 88.384],
  ["M9", 257.456, 92.384],
  ["M9", 257.456, 96.384],
  ["M9", 257.456, 100.384],
  ["M9", 257.456, 104.384],
  ["M9", 249.456, 88.384],
  ["M9", 249.456, 92.384],
  ["M9", 249.456, 96.384],
  ["M9", 249.456, 100.384],
  ["M9", 249.456, 104.384],
  ["M9", 57.456, 128.384],
  ["M9", 57.456, 132.384],
  ["M9", 57.456, 136.384],
  ["M9", 57.456, 140.384],
  ["M9", 57.456, 144.384],
  ["M9", 49.456, 128.384],
  ["M9", 49.456, 132.384],
  ["M9", 49.456, 136.384],
  ["M9", 49.456, 140.384],
  ["M9", 49.456, 144.384],
  ["M9", 137.456, 128.384],
  ["M9", 137.456, 132.384],
  ["M9", 137.456, 136.384],
  ["M9", 137.456, 140.384],
  ["M9", 137.456, 144.384],
  ["M9", 129.456, 128.384],
  ["M9", 129.456, 132.384],
  ["M9", 129.456, 136.384],
  ["M9", 129.456, 140.384],
  ["M9", 129.456, 144.384],
  ["M9", 217.456, 128.384],
  ["M9", 217.456, 132.384],
  ["M9", 217.456, 136.384],
  ["M9", 217.456, 140.384],
  ["M9", 217.456, 144.384],
  ["M9", 209.456, 128.384],
  ["M9", 209.456, 132.384],
  ["M9", 209.456, 136.384],
  ["M9", 209.456, 140.384],
  ["M9", 209.456, 144.384],
  ["M9", 17.456, 168.384],
  ["M9", 17.456, 172.384],
  ["M9", 17.456, 176.384],
  ["M9", 17.456, 180.384],
  ["M9", 17.456, 184.384],
  ["M9", 9.456, 168.384],
  ["M9", 9.456, 172.384],
  ["M9", 9.456, 176.384],
  ["M9", 9.456, 180.384],
  ["M9", 9.456, 184.384],
  ["M9", 97.456, 168.384],
  ["M9", 97.456, 172.384],
  ["M9", 97.456, 176.384],
  ["M9", 97.456, 180.384],
  ["M9", 97.456, 184.384],
  ["M9", 89.456, 168.384],
  ["M9", 89.456, 172.384],
  ["M9", 89.456, 176.384],
  ["M9", 89.456, 180.384],
  ["M9", 89.456, 184.384],
  ["M9", 177.456, 168.384],
  ["M9", 177.456, 172.384],
  ["M9", 177.456, 176.384],
  ["M9", 177.456, 180.384],
  ["M9", 177.456, 184.384],
  ["M9", 169.456, 168.384],
  ["M9", 169.456, 172.384],
  ["M9", 169.456, 176.384],
  ["M9", 169.456, 180.384],
  ["M9", 169.456, 184.384],
  ["M9", 257.456, 168.384],
  ["M9", 257.456, 172.384],
  ["M9", 257.456, 176.384],
  ["M9", 257.456, 180.384],
  ["M9", 257.456, 184.384],
  ["M9", 249.456, 168.384],
  ["M9", 249.456, 172.384],
  ["M9", 249.456, 176.384],
  ["M9", 249.456, 180.384],
  ["M9", 249.456, 184.384],
  ["M9", 57.456, 208.384],
  ["M9", 57.456, 212.384],
  ["M9", 57.456, 216.384],
  ["M9", 57.456, 220.384],
  ["M9", 57.456, 224.384],
  ["M9", 49.456, 208.384],
  ["M9", 49.456, 212.384],
  ["M9", 49.456, 216.384],
  ["M9", 49.456, 220.384],
  ["M9", 49.456, 224.384],
  ["M9", 137.456, 208.384],
  ["M9", 137.456, 212.384],
  ["M9", 137.456, 216.384],
  ["M9", 137.456, 220.384],
  ["M9", 137.456, 224.384],
  ["M9", 129.456, 208.384],
  ["M9", 129.456, 212.384],
  ["M9", 129.456, 216.384],
  ["M9", 129.456, 220.384],
  ["M9", 129.456, 224.384],
  ["M9", 217.456, 208.384],
  ["M9", 217.456, 212.384],
  ["M9", 217.456, 216.384],
  ["M9", 217.456, 220.384],
  ["M9", 217.456, 224.384],
  ["M9", 209.456, 208.384],
  ["M9", 209.456, 212.384],
  ["M9", 209.456, 216.384],
  ["M9", 209.456, 220.384],
  ["M9", 209.456, 224.384],
  ["M9", 17.456, 248.384],
  ["M9", 17.456, 252.384],
  ["M9", 17.456, 256.384],
  ["M9", 17.456, 260.384],
  ["M9", 17.456, 264.384],
  ["M9", 9.456, 248.384],
  ["M9", 9.456, 252.384],
  ["M9", 9.456, 256.384],
  ["M9", 9.456, 260.384],
  ["M9", 9.456, 264.384],
  ["M9", 97.456, 248.384],
  ["M9", 97.456, 252.384],
  ["M9", 97.456, 256.384],
  ["M9", 97.456, 260.384],
  ["M9", 97.456, 264.384],
  ["M9", 89.456, 248.384],
  ["M9", 89.456, 252.384],
  ["M9", 89.456, 256.384],
  ["M9", 89.456, 260.384],
  ["M9", 89.456, 264.384],
  ["M9", 177.456, 248.384],
  ["M9", 177.456, 252.384],
  ["M9", 177.456, 256.384],
  ["M9", 177.456, 260.384],
  ["M9", 177.456, 264.384],
  ["M9", 169.456, 248.384],
  ["M9", 169.456, 252.384],
  ["M9", 169.456, 256.384],
  ["M9", 169.456, 260.384],
  ["M9", 169.456, 264.384],
  ["M9", 257.456, 248.384],
  ["M9", 257.456, 252.384],
  ["M9", 257.456, 256.384],
  ["M9", 257.456, 260.384],
  ["M9", 257.456, 264.384],
  ["M9", 249.456, 248.384],
  ["M9", 249.456, 252.384],
  ["M9", 249.456, 256.384],
  ["M9", 249.456, 260.384],
  ["M9", 249.456, 264.384],
  ["M9", 57.456, 288.384],
  ["M9", 57.456, 292.384],
  ["M9", 57.456, 296.384],
  ["M9", 57.456, 300.384],
  ["M9", 57.456, 304.384],
  ["M9", 49.456, 288.384],
  ["M9", 49.456, 292.384],
  ["M9", 49.456, 296.384],
  ["M9", 49.456, 300.384],
  ["M9", 49.456, 304.384],
  ["M9", 137.456, 288.384],
  ["M9", 137.456, 292.384],
  ["M9", 137.456, 296.384],
  ["M9", 137.456, 300.384],
  ["M9", 137.456, 304.384],
  ["M9", 129.456, 288.384],
  ["M9", 129.456, 292.384],
  ["M9", 129.456, 296.384],
  ["M9", 129.456, 300.384],
  ["M9", 129.456, 304.384],
  ["M9", 217.456, 288.384],
  ["M9", 217.456, 292.384],
  ["M9", 217.456, 296.384],
  ["M9", 217.456, 300.384],
  ["M9", 217.456, 304.384],
  ["M9", 209.456, 288.384],
  ["M9", 209.456, 292.384],
  ["M9", 209.456, 296.384],
  ["M9", 209.456, 300.384],
  ["M9", 209.456, 304.384],
]
sources.VSS = [
  ["M9", 61.456, 8.384],
  ["M9", 61.456, 12.384],
  ["M9", 61.456, 16.384],
  ["M9", 61.456, 20.384],
  ["M9", 61.456, 24.384],
  ["M9", 53.456, 8.384],
  ["M9", 53.456, 12.384],
  ["M9", 53.456, 16.384],
  ["M9", 53.456, 20.384],
  ["M9", 53.456, 24.384],
  ["M9", 141.456, 8.384],
  ["M9", 141.456, 12.384],
  ["M9", 141.456, 16.384],
  ["M9", 141.456, 20.384],
  ["M9", 141.456, 24.384],
  ["M9", 133.456, 8.384],
  ["M9", 133.456, 12.384],
  ["M9", 133.456, 16.384],
  ["M9", 133.456, 20.384],
  ["M9", 133.456, 24.384],
  ["M9", 221.456, 8.384],
  ["M9", 221.456, 12.384],
  ["M9", 221.456, 16.384],
  ["M9", 221.456, 20.384],
  ["M9", 221.456, 24.384],
  ["M9", 213.456, 8.384],
  ["M9", 213.456, 12.384],
  ["M9", 213.456, 16.384],
  ["M9", 213.456, 20.384],
  ["M9", 213.456, 24.384],
  ["M9", 21.456, 48.384],
  ["M9", 21.456, 52.384],
  ["M9", 21.456, 56.384],
  ["M9", 21.456, 60.384],
  ["M9", 21.456, 64.384],
  ["M9", 13.456, 48.384],
  ["M9", 13.456, 52.384],
  ["M9", 13.456, 56.384],
  ["M9", 13.456, 60.384],
  ["M9", 13.456, 64.384],
  ["M9", 101.456, 48.384],
  ["M9", 101.456, 52.384],
  ["M9", 101.456, 56.384],
  ["M9", 101.456, 60.384],
  ["M9", 101.456, 64.384],
  ["M9", 93.456, 48.384],
  ["M9", 93.456, 52.384],
  ["M9", 93.456, 56.384],
  ["M9", 93.456, 60.384],
  ["M9", 93.456, 64.384],
  ["M9", 181.456, 48.384],
  ["M9", 181.456, 52.384],
  ["M9", 181.456, 56.384],
  ["M9", 181.456, 60.384],
  ["M9", 181.456, 64.384],
  ["M9", 173.456, 48.384],
  ["M9", 173.456, 52.384],
  ["M9", 173.456, 56.384],
  ["M9", 173.456, 60.384],
  ["M9", 173.456, 64.384],
  ["M9", 261.456, 48.384],
  ["M9", 261.456, 52.384],
  ["M9", 261.456, 56.384],
  ["M9", 261.456, 60.384],
  ["M9", 261.456, 64.384],
  ["M9", 253.456, 48.384],
  ["M9", 253.456, 52.384],
  ["M9", 253.456, 56.384],
  ["M9", 253.456, 60.384],
  ["M9", 253.456, 64.384],
  ["M9", 61.456, 88.384],
  ["M9", 61.456, 92.384],
  ["M9", 61.456, 96.384],
  ["M9", 61.456, 100.384],
  ["M9", 61.456, 104.384],
  ["M9", 53.456, 88.384],
  ["M9", 53.456, 92.384],
  ["M9", 53.456, 96.384],
  ["M9", 53.456, 100.384],
  ["M9", 53.456, 104.384],
  ["M9", 141.456, 88.384],
  ["M9", 141.456, 92.384],
  ["M9", 141.456, 96.384],
  ["M9", 141.456, 100.384],
  ["M9", 141.456, 104.384],
  ["M9", 133.456, 88.384],
  ["M9", 133.456, 92.384],
  ["M9", 133.456, 96.384],
  ["M9", 133.456, 100.384],
  ["M9", 133.456, 104.384],
  ["M9", 221.456, 88.384],
  ["M9", 221.456, 92.384],
  ["M9", 221.456, 96.384],
  ["M9", 221.456, 100.384],
  ["M9", 221.456, 104.384],
  ["M9", 213.456, 88.384],
  ["M9", 213.456, 92.384],
  ["M9", 213.456, 96.384],
  ["M9", 213.456, 100.384],
  ["M9", 213.456, 104.384],
  ["M9", 21.456, 128.384],
  ["M9", 21.456, 132.384],
  ["M9", 21.456, 136.384],
  ["M9", 21.456, 140.384],
  ["M9", 21.456, 144.384],
  ["M9", 13.456, 128.384],
  ["M9", 13.456, 132.384],
  ["M9", 13.456, 136.384],
  ["M9", 13.456, 140.384],
  ["M9", 13.456, 144.384],
  ["M9", 101.456, 128.384],
  ["M9", 101.456, 132.384],
  ["M9", 101.456, 136.384],
  ["M9", 101.456, 140.384],
  ["M9", 101.456, 144.384],
  ["M9", 93.456, 128.384],
  ["M9", 93.456, 132.384],
  ["M9", 93.456, 136.384],
  ["M9", 93.456, 140.384],
  ["M9", 93.456, 144.384],
  ["M9", 181.456, 128.384],
  ["M9", 181.456, 132.384],
  ["M9", 181.456, 136.384],
  ["M9", 181.456, 140.384],
  ["M9", 181.456, 144.384],
  ["M9", 173.456, 128.384],
  ["M9", 173.456, 132.384],
  ["M9", 173.456, 136.384],
  ["M9", 173.456, 140.384],
  ["M9", 173.456, 144.384],
  ["M9", 261.456, 128.384],
  ["M9", 261.456, 132.384],
  ["M9", 261.456, 136.384],
  ["M9", 261.456, 140.384],
  ["M9", 261.456, 144.384],
  ["M9", 253.456, 128.384],
  ["M9", 253.456, 132.384],
  ["M9", 253.456, 136.384],
  ["M9", 253.456, 140.384],
  ["M9", 253.456, 144.384],
  ["M9", 61.456, 168.384],
  ["M9", 61.456, 172.384],
  ["M9", 61.456, 176.384],
  ["M9", 61.456, 180.384],
  ["M9", 61.456, 184.384],
  ["M9", 53.456, 168.384],
  ["M9", 53.456, 172.384],
  ["M9", 53.456, 176.384],
  ["M9", 53.456, 180.384],
  ["M9", 53.456, 184.384],
  ["M9", 141.456, 168.384],
  ["M9", 141.456, 172.384],
  ["M9", 141.456, 176.384],
  ["M9", 141.456, 180.384],
  ["M9", 141.456, 184.384],
  ["M9", 133.456, 168.384],
  ["M9", 133.456, 172.384],
  ["M9", 133.456, 176.384],
  ["M9", 133.456, 180.384],
  ["M9", 133.456, 184.384],
  ["M9", 221.456, 168.384],
  ["M9", 221.456, 172.384],
  ["M9", 221.456, 176.384],
  ["M9", 221.456, 180.384],
  ["M9", 221.456, 184.384],
  ["M9", 213.456, 168.384],
  ["M9", 213.456, 172.384],
  ["M9", 213.456, 176.384],
  ["M9", 213.456, 180.384],
  ["M9", 213.456, 184.384],
  ["M9", 21.456, 208.384],
  ["M9", 21.456, 212.384],
  ["M9", 21.456, 216.384],
  ["M9", 21.456, 220.384],
  ["M9", 21.456, 224.384],
  ["M9", 13.456, 208.384],
  ["M9", 13.456, 212.384],
  ["M9", 13.456, 216.384],
  ["M9", 13.456, 220.384],
  ["M9", 13.456, 224.384],
  ["M9", 101.456, 208.384],
  ["M9", 101.456, 212.384],
  ["M9", 101.456, 216.384],
  ["M9", 101.456, 220.384],
  ["M9", 101.456, 224.384],
  ["M9", 93.456, 208.384],
  ["M9", 93.456, 212.384],
  ["M9", 93.456, 216.384],
  ["M9", 93.456, 220.384],
  ["M9", 93.456, 224.384],
  ["M9", 181.456, 208.384],
  ["M9", 181.456, 212.384],
  ["M9", 181.456, 216.384],
  ["M9", 181.456, 220.384],
  ["M9", 181.456, 224.384],
  ["M9", 173.456, 208.384],
  ["M9", 173.456, 212.384],
  ["M9", 173.456, 216.384],
  ["M9", 173.456, 220.384],
  ["M9", 173.456, 224.384],
  ["M9", 261.456, 208.384],
  ["M9", 261.456, 212.384],
  ["M9", 261.456, 216.384],
  ["M9", 261.456, 220.384],
  ["M9", 261.456, 224.384],
  ["M9", 253.456, 208.384],
  ["M9", 253.456, 212.384],
  ["M9", 253.456, 216.384],
  ["M9", 253.456, 220.384],
  ["M9", 253.456, 224.384],
  ["M9", 61.456, 248.384],
  ["M9", 61.456, 252.384],
  ["M9", 61.456, 256.384],
  ["M9", 61.456, 260.384],
  ["M9", 61.456, 264.384],
  ["M9", 53.456, 248.384],
  ["M9", 53.456, 252.384],
  ["M9", 53.456, 256.384],
  ["M9", 53.456, 260.384],
  ["M9", 53.456, 264.384],
  ["M9", 141.456, 248.384],
  ["M9", 141.456, 252.384],
  ["M9", 141.456, 256.384],
  ["M9", 141.456, 260.384],
  ["M9", 141.456, 264.384],
  ["M9", 133.456, 248.384],
  ["M9", 133.456, 252.384],
  ["M9", 133.456, 256.384],
  ["M9", 133.456, 260.384],
  ["M9", 133.456, 264.384],
  ["M9", 221.456, 248.384],
  ["M9", 221.456, 252.384],
  ["M9", 221.456, 256.384],
  ["M9", 221.456, 260.384],
  ["M9", 221.456, 264.384],
  ["M9", 213.456, 248.384],
  ["M9", 213.456, 252.384],
  ["M9", 213.456, 256.384],
  ["M9", 213.456, 260.384],
  ["M9", 213.456, 264.384],
  ["M9", 21.456, 288.384],
  ["M9", 21.456, 292.384],
  ["M9", 21.456, 296.384],
  ["M9", 21.456, 300.384],
  ["M9", 13.456, 288.384],
  ["M9", 13.456, 292.384],
  ["M9", 13.456, 296.384],
  ["M9", 13.456, 300.384],
  ["M9", 101.456, 288.384],
  ["M9", 101.456, 292.384],
  ["M9", 101.456, 296.384],
  ["M9", 101.456, 300.384],
  ["M9", 93.456, 288.384],
  ["M9", 93.456, 292.384],
  ["M9", 93.456, 296.384],
  ["M9", 93.456, 300.384],
  ["M9", 181.456, 288.384],
  ["M9", 181.456, 292.384],
  ["M9", 181.456, 296.384],
  ["M9", 181.456, 300.384],
  ["M9", 173.456, 288.384],
  ["M9", 173.456, 292.384],
  ["M9", 173.456, 296.384],
  ["M9", 173.456, 300.384],
  ["M9", 261.456, 288.384],
  ["M9", 261.456, 292.384],
  ["M9", 261.456, 296.384],
  ["M9", 261.456, 300.384],
  ["M9", 253.456, 288.384],
  ["M9", 253.456, 292.384],
  ["M9", 253.456, 296.384],
  ["M9", 253.456, 300.384],
]
# --- end of feed points ---
# ----------------------------------------------------------------------------
# Hardened partitions and the register file inside the bank
# ----------------------------------------------------------------------------
[[macro]]
name = "wpq_bank"
lef  = "build/wpq_bank/wpq_bank.lef"
gds  = "build/wpq_bank/final.gds"
lib  = { slow = "build/wpq_bank/views_final/wpq_bank_SS.lib", typical = "build/wpq_bank/views_final/wpq_bank_TT.lib", fast = "build/wpq_bank/views_final/wpq_bank_FF.lib" }

[[macro]]
name = "wpq_frontend"
lef  = "build/wpq_frontend/wpq_frontend.lef"
gds  = "build/wpq_frontend/final.gds"
lib  = { slow = "build/wpq_frontend/views_final/wpq_frontend_SS.lib", typical = "build/wpq_frontend/views_final/wpq_frontend_TT.lib", fast = "build/wpq_frontend/views_final/wpq_frontend_FF.lib" }

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Register file bits without storage
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 4, and unused bits read 0 (Interlaken-WPQ interface specification, section 4)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1:0 are ignored and no register has a field above bit 3 on write (Interlaken-WPQ interface specification, section 4)"

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous reset pins, each asserted at once and released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*enable_toggle_reg", "*hash_toggle_reg", "*flush_toggle_reg"]
reason = "request toggles of the APB block, each into its own two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["*enable_ack_reg", "*hash_ack_reg", "*flush_ack_reg", "*queue_empty_reg"]
reason = "acknowledge toggles and the queue-empty status of the core, each into its own two-stage synchronizer on clk_apb"

[[crossing]]
scheme = "synchroniser"
from   = ["*apb_sync_n_reg", "*core_sync_n_reg"]
reason = "each domain's synchronized reset, seen by the other domain through a plain two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*enable_held*_reg", "*hash_held_reg"]
reason = "held configuration data, loaded in the core only on the event that its request synchronizer raises"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"
