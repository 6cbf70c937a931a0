# cgh_partition sign-off

include = ["signoff/cgh_partition.limits.toml"]
design = "designs/cgh_partition.json"

[files]
synth = "build/cgh_partition/results/asap7/cgh_partition/base/1_2_yosys.v"
odb = "build/cgh_partition/results/asap7/cgh_partition/base/6_final.odb"
gds = "build/cgh_partition/results/asap7/cgh_partition/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgh_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgh_partition.sdc"]

# Port budgets
# Every port is registered beside its pin and the top's last spine stage is
# one hop away, so the outside takes 60% of the period in either mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Supply feed points
# The top's M7 straps land on the partition's M6 straps, so the partition
# is fed at those crossings, the same in every slot. Written by
# scripts/power_sources.py from the floorplans of both levels.
[power]
sources.VDD = [
  ["M6", 8.472, 4.048], ["M6", 21.720, 4.048], ["M6", 34.968, 4.048], ["M6", 48.216, 4.048],
  ["M6", 61.464, 4.048], ["M6", 74.712, 4.048], ["M6", 87.960, 4.048], ["M6", 101.208, 4.048],
  ["M6", 114.456, 4.048], ["M6", 127.704, 4.048], ["M6", 140.952, 4.048], ["M6", 154.200, 4.048],
  ["M6", 167.448, 4.048], ["M6", 180.696, 4.048], ["M6", 8.472, 8.368], ["M6", 21.720, 8.368],
  ["M6", 34.968, 8.368], ["M6", 48.216, 8.368], ["M6", 61.464, 8.368], ["M6", 74.712, 8.368],
  ["M6", 87.960, 8.368], ["M6", 101.208, 8.368], ["M6", 114.456, 8.368], ["M6", 127.704, 8.368],
  ["M6", 140.952, 8.368], ["M6", 154.200, 8.368], ["M6", 167.448, 8.368], ["M6", 180.696, 8.368],
  ["M6", 8.472, 12.688], ["M6", 21.720, 12.688], ["M6", 34.968, 12.688], ["M6", 48.216, 12.688],
  ["M6", 61.464, 12.688], ["M6", 74.712, 12.688], ["M6", 87.960, 12.688], ["M6", 101.208, 12.688],
  ["M6", 114.456, 12.688], ["M6", 127.704, 12.688], ["M6", 140.952, 12.688], ["M6", 154.200, 12.688],
  ["M6", 167.448, 12.688], ["M6", 180.696, 12.688], ["M6", 8.472, 17.008], ["M6", 21.720, 17.008],
  ["M6", 34.968, 17.008], ["M6", 48.216, 17.008], ["M6", 61.464, 17.008], ["M6", 74.712, 17.008],
  ["M6", 87.960, 17.008], ["M6", 101.208, 17.008], ["M6", 114.456, 17.008], ["M6", 127.704, 17.008],
  ["M6", 140.952, 17.008], ["M6", 154.200, 17.008], ["M6", 167.448, 17.008], ["M6", 180.696, 17.008],
  ["M6", 8.472, 21.328], ["M6", 21.720, 21.328], ["M6", 34.968, 21.328], ["M6", 48.216, 21.328],
  ["M6", 61.464, 21.328], ["M6", 74.712, 21.328], ["M6", 87.960, 21.328], ["M6", 101.208, 21.328],
  ["M6", 114.456, 21.328], ["M6", 127.704, 21.328], ["M6", 140.952, 21.328], ["M6", 154.200, 21.328],
  ["M6", 167.448, 21.328], ["M6", 180.696, 21.328], ["M6", 8.472, 25.648], ["M6", 21.720, 25.648],
  ["M6", 34.968, 25.648], ["M6", 48.216, 25.648], ["M6", 61.464, 25.648], ["M6", 74.712, 25.648],
  ["M6", 87.960, 25.648], ["M6", 101.208, 25.648], ["M6", 114.456, 25.648], ["M6", 127.704, 25.648],
  ["M6", 140.952, 25.648], ["M6", 154.200, 25.648], ["M6", 167.448, 25.648], ["M6", 180.696, 25.648],
  ["M6", 8.472, 29.968], ["M6", 21.720, 29.968], ["M6", 34.968, 29.968], ["M6", 48.216, 29.968],
  ["M6", 61.464, 29.968], ["M6", 74.712, 29.968], ["M6", 87.960, 29.968], ["M6", 101.208, 29.968],
  ["M6", 114.456, 29.968], ["M6", 127.704, 29.968], ["M6", 140.952, 29.968], ["M6", 154.200, 29.968],
  ["M6", 167.448, 29.968], ["M6", 180.696, 29.968], ["M6", 8.472, 34.288], ["M6", 21.720, 34.288],
  ["M6", 34.968, 34.288], ["M6", 48.216, 34.288], ["M6", 61.464, 34.288], ["M6", 74.712, 34.288],
  ["M6", 87.960, 34.288], ["M6", 101.208, 34.288], ["M6", 114.456, 34.288], ["M6", 127.704, 34.288],
  ["M6", 140.952, 34.288], ["M6", 154.200, 34.288], ["M6", 167.448, 34.288], ["M6", 180.696, 34.288],
  ["M6", 8.472, 38.608], ["M6", 21.720, 38.608], ["M6", 34.968, 38.608], ["M6", 48.216, 38.608],
  ["M6", 61.464, 38.608], ["M6", 74.712, 38.608], ["M6", 87.960, 38.608], ["M6", 101.208, 38.608],
  ["M6", 114.456, 38.608], ["M6", 127.704, 38.608], ["M6", 140.952, 38.608], ["M6", 154.200, 38.608],
  ["M6", 167.448, 38.608], ["M6", 180.696, 38.608], ["M6", 8.472, 42.928], ["M6", 21.720, 42.928],
  ["M6", 34.968, 42.928], ["M6", 48.216, 42.928], ["M6", 61.464, 42.928], ["M6", 74.712, 42.928],
  ["M6", 87.960, 42.928], ["M6", 101.208, 42.928], ["M6", 114.456, 42.928], ["M6", 127.704, 42.928],
  ["M6", 140.952, 42.928], ["M6", 154.200, 42.928], ["M6", 167.448, 42.928], ["M6", 180.696, 42.928],
  ["M6", 8.472, 47.248], ["M6", 21.720, 47.248], ["M6", 34.968, 47.248], ["M6", 48.216, 47.248],
  ["M6", 61.464, 47.248], ["M6", 74.712, 47.248], ["M6", 87.960, 47.248], ["M6", 101.208, 47.248],
  ["M6", 114.456, 47.248], ["M6", 127.704, 47.248], ["M6", 140.952, 47.248], ["M6", 154.200, 47.248],
  ["M6", 167.448, 47.248], ["M6", 180.696, 47.248], ["M6", 8.472, 51.568], ["M6", 21.720, 51.568],
  ["M6", 34.968, 51.568], ["M6", 48.216, 51.568], ["M6", 61.464, 51.568], ["M6", 74.712, 51.568],
  ["M6", 87.960, 51.568], ["M6", 101.208, 51.568], ["M6", 114.456, 51.568], ["M6", 127.704, 51.568],
  ["M6", 140.952, 51.568], ["M6", 154.200, 51.568], ["M6", 167.448, 51.568], ["M6", 180.696, 51.568],
  ["M6", 8.472, 55.888], ["M6", 21.720, 55.888], ["M6", 34.968, 55.888], ["M6", 48.216, 55.888],
  ["M6", 61.464, 55.888], ["M6", 74.712, 55.888], ["M6", 87.960, 55.888], ["M6", 101.208, 55.888],
  ["M6", 114.456, 55.888], ["M6", 127.704, 55.888], ["M6", 140.952, 55.888], ["M6", 154.200, 55.888],
  ["M6", 167.448, 55.888], ["M6", 180.696, 55.888], ["M6", 8.472, 60.208], ["M6", 21.720, 60.208],
  ["M6", 34.968, 60.208], ["M6", 48.216, 60.208], ["M6", 61.464, 60.208], ["M6", 74.712, 60.208],
  ["M6", 87.960, 60.208], ["M6", 101.208, 60.208], ["M6", 114.456, 60.208], ["M6", 127.704, 60.208],
  ["M6", 140.952, 60.208], ["M6", 154.200, 60.208], ["M6", 167.448, 60.208], ["M6", 180.696, 60.208],
  ["M6", 8.472, 64.528], ["M6", 21.720, 64.528], ["M6", 34.968, 64.528], ["M6", 48.216, 64.528],
  ["M6", 61.464, 64.528], ["M6", 74.712, 64.528], ["M6", 87.960, 64.528], ["M6", 101.208, 64.528],
  ["M6", 114.456, 64.528], ["M6", 127.704, 64.528], ["M6", 140.952, 64.528], ["M6", 154.200, 64.528],
  ["M6", 167.448, 64.528], ["M6", 180.696, 64.528], ["M6", 8.472, 68.848], ["M6", 21.720, 68.848],
  ["M6", 34.968, 68.848], ["M6", 48.216, 68.848], ["M6", 61.464, 68.848], ["M6", 74.712, 68.848],
  ["M6", 87.960, 68.848], ["M6", 101.208, 68.848], ["M6", 114.456, 68.848], ["M6", 127.704, 68.848],
  ["M6", 140.952, 68.848], ["M6", 154.200, 68.848], ["M6", 167.448, 68.848], ["M6", 180.696, 68.848],
  ["M6", 8.472, 73.168], ["M6", 21.720, 73.168], ["M6", 34.968, 73.168], ["M6", 48.216, 73.168],
  ["M6", 61.464, 73.168], ["M6", 74.712, 73.168], ["M6", 87.960, 73.168], ["M6", 101.208, 73.168],
  ["M6", 114.456, 73.168], ["M6", 127.704, 73.168], ["M6", 140.952, 73.168], ["M6", 154.200, 73.168],
  ["M6", 167.448, 73.168], ["M6", 180.696, 73.168], ["M6", 8.472, 77.488], ["M6", 21.720, 77.488],
  ["M6", 34.968, 77.488], ["M6", 48.216, 77.488], ["M6", 61.464, 77.488], ["M6", 74.712, 77.488],
  ["M6", 87.960, 77.488], ["M6", 101.208, 77.488], ["M6", 114.456, 77.488], ["M6", 127.704, 77.488],
  ["M6", 140.952, 77.488], ["M6", 154.200, 77.488], ["M6", 167.448, 77.488], ["M6", 180.696, 77.488],
  ["M6", 8.472, 81.808], ["M6", 21.720, 81.808], ["M6", 34.968, 81.808], ["M6", 48.216, 81.808],
  ["M6", 61.464, 81.808], ["M6", 74.712, 81.808], ["M6", 87.960, 81.808], ["M6", 101.208, 81.808],
  ["M6", 114.456, 81.808], ["M6", 127.704, 81.808], ["M6", 140.952, 81.808], ["M6", 154.200, 81.808],
  ["M6", 167.448, 81.808], ["M6", 180.696, 81.808], ["M6", 8.472, 86.128], ["M6", 21.720, 86.128],
  ["M6", 34.968, 86.128], ["M6", 48.216, 86.128], ["M6", 61.464, 86.128], ["M6", 74.712, 86.128],
  ["M6", 87.960, 86.128], ["M6", 101.208, 86.128], ["M6", 114.456, 86.128], ["M6", 127.704, 86.128],
  ["M6", 140.952, 86.128], ["M6", 154.200, 86.128], ["M6", 167.448, 86.128], ["M6", 180.696, 86.128],
  ["M6", 8.472, 90.448], ["M6", 21.720, 90.448], ["M6", 34.968, 90.448], ["M6", 48.216, 90.448],
  ["M6", 61.464, 90.448], ["M6", 74.712, 90.448], ["M6", 87.960, 90.448], ["M6", 101.208, 90.448],
  ["M6", 114.456, 90.448], ["M6", 127.704, 90.448], ["M6", 140.952, 90.448], ["M6", 154.200, 90.448],
  ["M6", 167.448, 90.448], ["M6", 180.696, 90.448], ["M6", 8.472, 94.768], ["M6", 21.720, 94.768],
  ["M6", 34.968, 94.768], ["M6", 48.216, 94.768], ["M6", 61.464, 94.768], ["M6", 74.712, 94.768],
  ["M6", 87.960, 94.768], ["M6", 101.208, 94.768], ["M6", 114.456, 94.768], ["M6", 127.704, 94.768],
  ["M6", 140.952, 94.768], ["M6", 154.200, 94.768], ["M6", 167.448, 94.768], ["M6", 180.696, 94.768],
  ["M6", 8.472, 99.088], ["M6", 21.720, 99.088], ["M6", 34.968, 99.088], ["M6", 48.216, 99.088],
  ["M6", 61.464, 99.088], ["M6", 74.712, 99.088], ["M6", 87.960, 99.088], ["M6", 101.208, 99.088],
  ["M6", 114.456, 99.088], ["M6", 127.704, 99.088], ["M6", 140.952, 99.088], ["M6", 154.200, 99.088],
  ["M6", 167.448, 99.088], ["M6", 180.696, 99.088], ["M6", 8.472, 103.408], ["M6", 21.720, 103.408],
  ["M6", 34.968, 103.408], ["M6", 48.216, 103.408], ["M6", 61.464, 103.408], ["M6", 74.712, 103.408],
  ["M6", 87.960, 103.408], ["M6", 101.208, 103.408], ["M6", 114.456, 103.408], ["M6", 127.704, 103.408],
  ["M6", 140.952, 103.408], ["M6", 154.200, 103.408], ["M6", 167.448, 103.408], ["M6", 180.696, 103.408],
  ["M6", 8.472, 107.728], ["M6", 21.720, 107.728], ["M6", 34.968, 107.728], ["M6", 48.216, 107.728],
  ["M6", 61.464, 107.728], ["M6", 74.712, 107.728], ["M6", 87.960, 107.728], ["M6", 101.208, 107.728],
  ["M6", 114.456, 107.728], ["M6", 127.704, 107.728], ["M6", 140.952, 107.728], ["M6", 154.200, 107.728],
  ["M6", 167.448, 107.728], ["M6", 180.696, 107.728], ["M6", 8.472, 112.048], ["M6", 21.720, 112.048],
  ["M6", 34.968, 112.048], ["M6", 48.216, 112.048], ["M6", 61.464, 112.048], ["M6", 74.712, 112.048],
  ["M6", 87.960, 112.048], ["M6", 101.208, 112.048], ["M6", 114.456, 112.048], ["M6", 127.704, 112.048],
  ["M6", 140.952, 112.048], ["M6", 154.200, 112.048], ["M6", 167.448, 112.048], ["M6", 180.696, 112.048],
  ["M6", 8.472, 116.368], ["M6", 21.720, 116.368], ["M6", 34.968, 116.368], ["M6", 48.216, 116.368],
  ["M6", 61.464, 116.368], ["M6", 74.712, 116.368], ["M6", 87.960, 116.368], ["M6", 101.208, 116.368],
  ["M6", 114.456, 116.368], ["M6", 127.704, 116.368], ["M6", 140.952, 116.368], ["M6", 154.200, 116.368],
  ["M6", 167.448, 116.368], ["M6", 180.696, 116.368], ["M6", 8.472, 120.688], ["M6", 21.720, 120.688],
  ["M6", 34.968, 120.688], ["M6", 48.216, 120.688], ["M6", 61.464, 120.688], ["M6", 74.712, 120.688],
  ["M6", 87.960, 120.688], ["M6", 101.208, 120.688], ["M6", 114.456, 120.688], ["M6", 127.704, 120.688],
  ["M6", 140.952, 120.688], ["M6", 154.200, 120.688], ["M6", 167.448, 120.688], ["M6", 180.696, 120.688],
  ["M6", 8.472, 125.008], ["M6", 21.720, 125.008], ["M6", 34.968, 125.008], ["M6", 48.216, 125.008],
  ["M6", 61.464, 125.008], ["M6", 74.712, 125.008], ["M6", 87.960, 125.008], ["M6", 101.208, 125.008],
  ["M6", 114.456, 125.008], ["M6", 127.704, 125.008], ["M6", 140.952, 125.008], ["M6", 154.200, 125.008],
  ["M6", 167.448, 125.008], ["M6", 180.696, 125.008], ["M6", 8.472, 129.328], ["M6", 21.720, 129.328],
  ["M6", 34.968, 129.328], ["M6", 48.216, 129.328], ["M6", 61.464, 129.328], ["M6", 74.712, 129.328],
  ["M6", 87.960, 129.328], ["M6", 101.208, 129.328], ["M6", 114.456, 129.328], ["M6", 127.704, 129.328],
  ["M6", 140.952, 129.328], ["M6", 154.200, 129.328], ["M6", 167.448, 129.328], ["M6", 180.696, 129.328],
  ["M6", 8.472, 133.648], ["M6", 21.720, 133.648], ["M6", 34.968, 133.648], ["M6", 48.216, 133.648],
  ["M6", 61.464, 133.648], ["M6", 74.712, 133.648], ["M6", 87.960, 133.648], ["M6", 101.208, 133.648],
  ["M6", 114.456, 133.648], ["M6", 127.704, 133.648], ["M6", 140.952, 133.648], ["M6", 154.200, 133.648],
  ["M6", 167.448, 133.648], ["M6", 180.696, 133.648], ["M6", 8.472, 137.968], ["M6", 21.720, 137.968],
  ["M6", 34.968, 137.968], ["M6", 48.216, 137.968], ["M6", 61.464, 137.968], ["M6", 74.712, 137.968],
  ["M6", 87.960, 137.968], ["M6", 101.208, 137.968], ["M6", 114.456, 137.968], ["M6", 127.704, 137.968],
  ["M6", 140.952, 137.968], ["M6", 154.200, 137.968], ["M6", 167.448, 137.968], ["M6", 180.696, 137.968],
  ["M6", 8.472, 142.288], ["M6", 21.720, 142.288], ["M6", 34.968, 142.288], ["M6", 48.216, 142.288],
  ["M6", 61.464, 142.288], ["M6", 74.712, 142.288], ["M6", 87.960, 142.288], ["M6", 101.208, 142.288],
  ["M6", 114.456, 142.288], ["M6", 127.704, 142.288], ["M6", 140.952, 142.288], ["M6", 154.200, 142.288],
  ["M6", 167.448, 142.288], ["M6", 180.696, 142.288], ["M6", 8.472, 146.608], ["M6", 21.720, 146.608],
  ["M6", 34.968, 146.608], ["M6", 48.216, 146.608], ["M6", 61.464, 146.608], ["M6", 74.712, 146.608],
  ["M6", 87.960, 146.608], ["M6", 101.208, 146.608], ["M6", 114.456, 146.608], ["M6", 127.704, 146.608],
  ["M6", 140.952, 146.608], ["M6", 154.200, 146.608], ["M6", 167.448, 146.608], ["M6", 180.696, 146.608],
  ["M6", 8.472, 150.928], ["M6", 21.720, 150.928], ["M6", 34.968, 150.928], ["M6", 48.216, 150.928],
  ["M6", 61.464, 150.928], ["M6", 74.712, 150.928], ["M6", 87.960, 150.928], ["M6", 101.208, 150.928],
  ["M6", 114.456, 150.928], ["M6", 127.704, 150.928], ["M6", 140.952, 150.928], ["M6", 154.200, 150.928],
  ["M6", 167.448, 150.928], ["M6", 180.696, 150.928], ["M6", 8.472, 155.248], ["M6", 21.720, 155.248],
  ["M6", 34.968, 155.248], ["M6", 48.216, 155.248], ["M6", 61.464, 155.248], ["M6", 74.712, 155.248],
  ["M6", 87.960, 155.248], ["M6", 101.208, 155.248], ["M6", 114.456, 155.248], ["M6", 127.704, 155.248],
  ["M6", 140.952, 155.248], ["M6", 154.200, 155.248], ["M6", 167.448, 155.248], ["M6", 180.696, 155.248],
]
sources.VSS = [
  ["M6", 1.848, 3.664], ["M6", 15.096, 3.664], ["M6", 28.344, 3.664], ["M6", 41.592, 3.664],
  ["M6", 54.840, 3.664], ["M6", 68.088, 3.664], ["M6", 81.336, 3.664], ["M6", 94.584, 3.664],
  ["M6", 107.832, 3.664], ["M6", 121.080, 3.664], ["M6", 134.328, 3.664], ["M6", 147.576, 3.664],
  ["M6", 160.824, 3.664], ["M6", 174.072, 3.664], ["M6", 1.848, 7.984], ["M6", 15.096, 7.984],
  ["M6", 28.344, 7.984], ["M6", 41.592, 7.984], ["M6", 54.840, 7.984], ["M6", 68.088, 7.984],
  ["M6", 81.336, 7.984], ["M6", 94.584, 7.984], ["M6", 107.832, 7.984], ["M6", 121.080, 7.984],
  ["M6", 134.328, 7.984], ["M6", 147.576, 7.984], ["M6", 160.824, 7.984], ["M6", 174.072, 7.984],
  ["M6", 1.848, 12.304], ["M6", 15.096, 12.304], ["M6", 28.344, 12.304], ["M6", 41.592, 12.304],
  ["M6", 54.840, 12.304], ["M6", 68.088, 12.304], ["M6", 81.336, 12.304], ["M6", 94.584, 12.304],
  ["M6", 107.832, 12.304], ["M6", 121.080, 12.304], ["M6", 134.328, 12.304], ["M6", 147.576, 12.304],
  ["M6", 160.824, 12.304], ["M6", 174.072, 12.304], ["M6", 1.848, 16.624], ["M6", 15.096, 16.624],
  ["M6", 28.344, 16.624], ["M6", 41.592, 16.624], ["M6", 54.840, 16.624], ["M6", 68.088, 16.624],
  ["M6", 81.336, 16.624], ["M6", 94.584, 16.624], ["M6", 107.832, 16.624], ["M6", 121.080, 16.624],
  ["M6", 134.328, 16.624], ["M6", 147.576, 16.624], ["M6", 160.824, 16.624], ["M6", 174.072, 16.624],
  ["M6", 1.848, 20.944], ["M6", 15.096, 20.944], ["M6", 28.344, 20.944], ["M6", 41.592, 20.944],
  ["M6", 54.840, 20.944], ["M6", 68.088, 20.944], ["M6", 81.336, 20.944], ["M6", 94.584, 20.944],
  ["M6", 107.832, 20.944], ["M6", 121.080, 20.944], ["M6", 134.328, 20.944], ["M6", 147.576, 20.944],
  ["M6", 160.824, 20.944], ["M6", 174.072, 20.944], ["M6", 1.848, 25.264], ["M6", 15.096, 25.264],
  ["M6", 28.344, 25.264], ["M6", 41.592, 25.264], ["M6", 54.840, 25.264], ["M6", 68.088, 25.264],
  ["M6", 81.336, 25.264], ["M6", 94.584, 25.264], ["M6", 107.832, 25.264], ["M6", 121.080, 25.264],
  ["M6", 134.328, 25.264], ["M6", 147.576, 25.264], ["M6", 160.824, 25.264], ["M6", 174.072, 25.264],
  ["M6", 1.848, 29.584], ["M6", 15.096, 29.584], ["M6", 28.344, 29.584], ["M6", 41.592, 29.584],
  ["M6", 54.840, 29.584], ["M6", 68.088, 29.584], ["M6", 81.336, 29.584], ["M6", 94.584, 29.584],
  ["M6", 107.832, 29.584], ["M6", 121.080, 29.584], ["M6", 134.328, 29.584], ["M6", 147.576, 29.584],
  ["M6", 160.824, 29.584], ["M6", 174.072, 29.584], ["M6", 1.848, 33.904], ["M6", 15.096, 33.904],
  ["M6", 28.344, 33.904], ["M6", 41.592, 33.904], ["M6", 54.840, 33.904], ["M6", 68.088, 33.904],
  ["M6", 81.336, 33.904], ["M6", 94.584, 33.904], ["M6", 107.832, 33.904], ["M6", 121.080, 33.904],
  ["M6", 134.328, 33.904], ["M6", 147.576, 33.904], ["M6", 160.824, 33.904], ["M6", 174.072, 33.904],
  ["M6", 1.848, 38.224], ["M6", 15.096, 38.224], ["M6", 28.344, 38.224], ["M6", 41.592, 38.224],
  ["M6", 54.840, 38.224], ["M6", 68.088, 38.224], ["M6", 81.336, 38.224], ["M6", 94.584, 38.224],
  ["M6", 107.832, 38.224], ["M6", 121.080, 38.224], ["M6", 134.328, 38.224], ["M6", 147.576, 38.224],
  ["M6", 160.824, 38.224], ["M6", 174.072, 38.224], ["M6", 1.848, 42.544], ["M6", 15.096, 42.544],
  ["M6", 28.344, 42.544], ["M6", 41.592, 42.544], ["M6", 54.840, 42.544], ["M6", 68.088, 42.544],
  ["M6", 81.336, 42.544], ["M6", 94.584, 42.544], ["M6", 107.832, 42.544], ["M6", 121.080, 42.544],
  ["M6", 134.328, 42.544], ["M6", 147.576, 42.544], ["M6", 160.824, 42.544], ["M6", 174.072, 42.544],
  ["M6", 1.848, 46.864], ["M6", 15.096, 46.864], ["M6", 28.344, 46.864], ["M6", 41.592, 46.864],
  ["M6", 54.840, 46.864], ["M6", 68.088, 46.864], ["M6", 81.336, 46.864], ["M6", 94.584, 46.864],
  ["M6", 107.832, 46.864], ["M6", 121.080, 46.864], ["M6", 134.328, 46.864], ["M6", 147.576, 46.864],
  ["M6", 160.824, 46.864], ["M6", 174.072, 46.864], ["M6", 1.848, 51.184], ["M6", 15.096, 51.184],
  ["M6", 28.344, 51.184], ["M6", 41.592, 51.184], ["M6", 54.840, 51.184], ["M6", 68.088, 51.184],
  ["M6", 81.336, 51.184], ["M6", 94.584, 51.184], ["M6", 107.832, 51.184], ["M6", 121.080, 51.184],
  ["M6", 134.328, 51.184], ["M6", 147.576, 51.184], ["M6", 160.824, 51.184], ["M6", 174.072, 51.184],
  ["M6", 1.848, 55.504], ["M6", 15.096, 55.504], ["M6", 28.344, 55.504], ["M6", 41.592, 55.504],
  ["M6", 54.840, 55.504], ["M6", 68.088, 55.504], ["M6", 81.336, 55.504], ["M6", 94.584, 55.504],
  ["M6", 107.832, 55.504], ["M6", 121.080, 55.504], ["M6", 134.328, 55.504], ["M6", 147.576, 55.504],
  ["M6", 160.824, 55.504], ["M6", 174.072, 55.504], ["M6", 1.848, 59.824], ["M6", 15.096, 59.824],
  ["M6", 28.344, 59.824], ["M6", 41.592, 59.824], ["M6", 54.840, 59.824], ["M6", 68.088, 59.824],
  ["M6", 81.336, 59.824], ["M6", 94.584, 59.824], ["M6", 107.832, 59.824], ["M6", 121.080, 59.824],
  ["M6", 134.328, 59.824], ["M6", 147.576, 59.824], ["M6", 160.824, 59.824], ["M6", 174.072, 59.824],
  ["M6", 1.848, 64.144], ["M6", 15.096, 64.144], ["M6", 28.344, 64.144], ["M6", 41.592, 64.144],
  ["M6", 54.840, 64.144], ["M6", 68.088, 64.144], ["M6", 81.336, 64.144], ["M6", 94.584, 64.144],
  ["M6", 107.832, 64.144], ["M6", 121.080, 64.144], ["M6", 134.328, 64.144], ["M6", 147.576, 64.144],
  ["M6", 160.824, 64.144], ["M6", 174.072, 64.144], ["M6", 1.848, 68.464], ["M6", 15.096, 68.464],
  ["M6", 28.344, 68.464], ["M6", 41.592, 68.464], ["M6", 54.840, 68.464], ["M6", 68.088, 68.464],
  ["M6", 81.336, 68.464], ["M6", 94.584, 68.464], ["M6", 107.832, 68.464], ["M6", 121.080, 68.464],
  ["M6", 134.328, 68.464], ["M6", 147.576, 68.464], ["M6", 160.824, 68.464], ["M6", 174.072, 68.464],
  ["M6", 1.848, 72.784], ["M6", 15.096, 72.784], ["M6", 28.344, 72.784], ["M6", 41.592, 72.784],
  ["M6", 54.840, 72.784], ["M6", 68.088, 72.784], ["M6", 81.336, 72.784], ["M6", 94.584, 72.784],
  ["M6", 107.832, 72.784], ["M6", 121.080, 72.784], ["M6", 134.328, 72.784], ["M6", 147.576, 72.784],
  ["M6", 160.824, 72.784], ["M6", 174.072, 72.784], ["M6", 1.848, 77.104], ["M6", 15.096, 77.104],
  ["M6", 28.344, 77.104], ["M6", 41.592, 77.104], ["M6", 54.840, 77.104], ["M6", 68.088, 77.104],
  ["M6", 81.336, 77.104], ["M6", 94.584, 77.104], ["M6", 107.832, 77.104], ["M6", 121.080, 77.104],
  ["M6", 134.328, 77.104], ["M6", 147.576, 77.104], ["M6", 160.824, 77.104], ["M6", 174.072, 77.104],
  ["M6", 1.848, 81.424], ["M6", 15.096, 81.424], ["M6", 28.344, 81.424], ["M6", 41.592, 81.424],
  ["M6", 54.840, 81.424], ["M6", 68.088, 81.424], ["M6", 81.336, 81.424], ["M6", 94.584, 81.424],
  ["M6", 107.832, 81.424], ["M6", 121.080, 81.424], ["M6", 134.328, 81.424], ["M6", 147.576, 81.424],
  ["M6", 160.824, 81.424], ["M6", 174.072, 81.424], ["M6", 1.848, 85.744], ["M6", 15.096, 85.744],
  ["M6", 28.344, 85.744], ["M6", 41.592, 85.744], ["M6", 54.840, 85.744], ["M6", 68.088, 85.744],
  ["M6", 81.336, 85.744], ["M6", 94.584, 85.744], ["M6", 107.832, 85.744], ["M6", 121.080, 85.744],
  ["M6", 134.328, 85.744], ["M6", 147.576, 85.744], ["M6", 160.824, 85.744], ["M6", 174.072, 85.744],
  ["M6", 1.848, 90.064], ["M6", 15.096, 90.064], ["M6", 28.344, 90.064], ["M6", 41.592, 90.064],
  ["M6", 54.840, 90.064], ["M6", 68.088, 90.064], ["M6", 81.336, 90.064], ["M6", 94.584, 90.064],
  ["M6", 107.832, 90.064], ["M6", 121.080, 90.064], ["M6", 134.328, 90.064], ["M6", 147.576, 90.064],
  ["M6", 160.824, 90.064], ["M6", 174.072, 90.064], ["M6", 1.848, 94.384], ["M6", 15.096, 94.384],
  ["M6", 28.344, 94.384], ["M6", 41.592, 94.384], ["M6", 54.840, 94.384], ["M6", 68.088, 94.384],
  ["M6", 81.336, 94.384], ["M6", 94.584, 94.384], ["M6", 107.832, 94.384], ["M6", 121.080, 94.384],
  ["M6", 134.328, 94.384], ["M6", 147.576, 94.384], ["M6", 160.824, 94.384], ["M6", 174.072, 94.384],
  ["M6", 1.848, 98.704], ["M6", 15.096, 98.704], ["M6", 28.344, 98.704], ["M6", 41.592, 98.704],
  ["M6", 54.840, 98.704], ["M6", 68.088, 98.704], ["M6", 81.336, 98.704], ["M6", 94.584, 98.704],
  ["M6", 107.832, 98.704], ["M6", 121.080, 98.704], ["M6", 134.328, 98.704], ["M6", 147.576, 98.704],
  ["M6", 160.824, 98.704], ["M6", 174.072, 98.704], ["M6", 1.848, 103.024], ["M6", 15.096, 103.024],
  ["M6", 28.344, 103.024], ["M6", 41.592, 103.024], ["M6", 54.840, 103.024], ["M6", 68.088, 103.024],
  ["M6", 81.336, 103.024], ["M6", 94.584, 103.024], ["M6", 107.832, 103.024], ["M6", 121.080, 103.024],
  ["M6", 134.328, 103.024], ["M6", 147.576, 103.024], ["M6", 160.824, 103.024], ["M6", 174.072, 103.024],
  ["M6", 1.848, 107.344], ["M6", 15.096, 107.344], ["M6", 28.344, 107.344], ["M6", 41.592, 107.344],
  ["M6", 54.840, 107.344], ["M6", 68.088, 107.344], ["M6", 81.336, 107.344], ["M6", 94.584, 107.344],
  ["M6", 107.832, 107.344], ["M6", 121.080, 107.344], ["M6", 134.328, 107.344], ["M6", 147.576, 107.344],
  ["M6", 160.824, 107.344], ["M6", 174.072, 107.344], ["M6", 1.848, 111.664], ["M6", 15.096, 111.664],
  ["M6", 28.344, 111.664], ["M6", 41.592, 111.664], ["M6", 54.840, 111.664], ["M6", 68.088, 111.664],
  ["M6", 81.336, 111.664], ["M6", 94.584, 111.664], ["M6", 107.832, 111.664], ["M6", 121.080, 111.664],
  ["M6", 134.328, 111.664], ["M6", 147.576, 111.664], ["M6", 160.824, 111.664], ["M6", 174.072, 111.664],
  ["M6", 1.848, 115.984], ["M6", 15.096, 115.984], ["M6", 28.344, 115.984], ["M6", 41.592, 115.984],
  ["M6", 54.840, 115.984], ["M6", 68.088, 115.984], ["M6", 81.336, 115.984], ["M6", 94.584, 115.984],
  ["M6", 107.832, 115.984], ["M6", 121.080, 115.984], ["M6", 134.328, 115.984], ["M6", 147.576, 115.984],
  ["M6", 160.824, 115.984], ["M6", 174.072, 115.984], ["M6", 1.848, 120.304], ["M6", 15.096, 120.304],
  ["M6", 28.344, 120.304], ["M6", 41.592, 120.304], ["M6", 54.840, 120.304], ["M6", 68.088, 120.304],
  ["M6", 81.336, 120.304], ["M6", 94.584, 120.304], ["M6", 107.832, 120.304], ["M6", 121.080, 120.304],
  ["M6", 134.328, 120.304], ["M6", 147.576, 120.304], ["M6", 160.824, 120.304], ["M6", 174.072, 120.304],
  ["M6", 1.848, 124.624], ["M6", 15.096, 124.624], ["M6", 28.344, 124.624], ["M6", 41.592, 124.624],
  ["M6", 54.840, 124.624], ["M6", 68.088, 124.624], ["M6", 81.336, 124.624], ["M6", 94.584, 124.624],
  ["M6", 107.832, 124.624], ["M6", 121.080, 124.624], ["M6", 134.328, 124.624], ["M6", 147.576, 124.624],
  ["M6", 160.824, 124.624], ["M6", 174.072, 124.624], ["M6", 1.848, 128.944], ["M6", 15.096, 128.944],
  ["M6", 28.344, 128.944], ["M6", 41.592, 128.944], ["M6", 54.840, 128.944], ["M6", 68.088, 128.944],
  ["M6", 81.336, 128.944], ["M6", 94.584, 128.944], ["M6", 107.832, 128.944], ["M6", 121.080, 128.944],
  ["M6", 134.328, 128.944], ["M6", 147.576, 128.944], ["M6", 160.824, 128.944], ["M6", 174.072, 128.944],
  ["M6", 1.848, 133.264], ["M6", 15.096, 133.264], ["M6", 28.344, 133.264], ["M6", 41.592, 133.264],
  ["M6", 54.840, 133.264], ["M6", 68.088, 133.264], ["M6", 81.336, 133.264], ["M6", 94.584, 133.264],
  ["M6", 107.832, 133.264], ["M6", 121.080, 133.264], ["M6", 134.328, 133.264], ["M6", 147.576, 133.264],
  ["M6", 160.824, 133.264], ["M6", 174.072, 133.264], ["M6", 1.848, 137.584], ["M6", 15.096, 137.584],
  ["M6", 28.344, 137.584], ["M6", 41.592, 137.584], ["M6", 54.840, 137.584], ["M6", 68.088, 137.584],
  ["M6", 81.336, 137.584], ["M6", 94.584, 137.584], ["M6", 107.832, 137.584], ["M6", 121.080, 137.584],
  ["M6", 134.328, 137.584], ["M6", 147.576, 137.584], ["M6", 160.824, 137.584], ["M6", 174.072, 137.584],
  ["M6", 1.848, 141.904], ["M6", 15.096, 141.904], ["M6", 28.344, 141.904], ["M6", 41.592, 141.904],
  ["M6", 54.840, 141.904], ["M6", 68.088, 141.904], ["M6", 81.336, 141.904], ["M6", 94.584, 141.904],
  ["M6", 107.832, 141.904], ["M6", 121.080, 141.904], ["M6", 134.328, 141.904], ["M6", 147.576, 141.904],
  ["M6", 160.824, 141.904], ["M6", 174.072, 141.904], ["M6", 1.848, 146.224], ["M6", 15.096, 146.224],
  ["M6", 28.344, 146.224], ["M6", 41.592, 146.224], ["M6", 54.840, 146.224], ["M6", 68.088, 146.224],
  ["M6", 81.336, 146.224], ["M6", 94.584, 146.224], ["M6", 107.832, 146.224], ["M6", 121.080, 146.224],
  ["M6", 134.328, 146.224], ["M6", 147.576, 146.224], ["M6", 160.824, 146.224], ["M6", 174.072, 146.224],
  ["M6", 1.848, 150.544], ["M6", 15.096, 150.544], ["M6", 28.344, 150.544], ["M6", 41.592, 150.544],
  ["M6", 54.840, 150.544], ["M6", 68.088, 150.544], ["M6", 81.336, 150.544], ["M6", 94.584, 150.544],
  ["M6", 107.832, 150.544], ["M6", 121.080, 150.544], ["M6", 134.328, 150.544], ["M6", 147.576, 150.544],
  ["M6", 160.824, 150.544], ["M6", 174.072, 150.544], ["M6", 1.848, 154.864], ["M6", 15.096, 154.864],
  ["M6", 28.344, 154.864], ["M6", 41.592, 154.864], ["M6", 54.840, 154.864], ["M6", 68.088, 154.864],
  ["M6", 81.336, 154.864], ["M6", 94.584, 154.864], ["M6", 107.832, 154.864], ["M6", 121.080, 154.864],
  ["M6", 134.328, 154.864], ["M6", 147.576, 154.864], ["M6", 160.824, 154.864], ["M6", 174.072, 154.864],
]

# SRAM macros with the project's models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for SDFH after the floorplan and stitches eight chains by place after global placement"

# CORDIC stage arrays
# Synthesis keeps the stages of the CORDICs' unpacked arrays x, y and z as
# registers but names them in groups of four elements (x[0][0] to x[0][71]
# for elements 0 to 3 of 18 bits), so they have no partner by name in the RTL.
[[retimed]]
registers = ["u_constraint.u_rotate.x*", "u_constraint.u_rotate.y*", "u_constraint.u_vector.x*", "u_constraint.u_vector.y*", "u_constraint.u_vector.z*"]
reason = "synthesis renames the CORDIC stage arrays' registers by groups of four elements"

# Partition bench at the partition's own ports
[[extra_bench]]
top = "cgh_partition_tb"
files = ["tb/cgh_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=bist +slot=3",
  "+test=bist +slot=6 +test_mode=1",
  "+test=datapath +slot=5",
]
