# Simulator runs of the gate-level checks

# One bench, with the kit's cell models run without their timing and the SRAMs' functional models. The checks
# fill in {top} and {files}, a file list of their own.
SIM_THREADS := 4
SIM_TIMEOUT_S := 600
simulate_bench = $(pin) $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -DFUNCTIONAL \
  --top {top} -f {files}
