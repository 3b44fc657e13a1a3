# ------------------------------------------------------------------------------
# sim.mk : simulator command lines of the project's own checks
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4

# The check scripts fill in {top} and {files}, and run the line in their own
# build folder. Netlists run from X with the kit's cell models and without the
# cells' timing blocks.
SIM_GATE = poppy sim --threads $(SIM_THREADS) -nospecify --top {top} -f {files}
SIM_RTL  = poppy sim --threads $(SIM_THREADS) --top {top} -f {files}
