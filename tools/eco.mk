# Router command of the late change's layout steps, included by flow/late_change.mk

# The steps run beside other jobs on a thread count of their own, so the frozen stages keep PNR_THREADS and their
# stamps.
PNR_ECO_THREADS ?= 4
PNR_ECO := laypnr -exit -no_splash -threads $(PNR_ECO_THREADS)

export PNR_ECO_THREADS

# points whose function a change of the RTL alters
ECO_POINTS_SCRIPT := tools/late_change_points.py
ECO_POINTS := python3 $(ECO_POINTS_SCRIPT)
