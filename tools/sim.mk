# Simulator command for the project's own simulation checks (flow/checks.mk):
# tools/sim.sh TOP FILELIST [+PLUSARG ...]

SIM_RUN = tools/sim.sh
