# Diagnostic, not part of the flow: the mirroring step alone on a database written by
# cts_probe.tcl, then the orientation of every instance to a text file, so that repeated runs
# of the step on one input can be counted and compared.
# usage: NEL_PROBE_IN=before_mirror.odb NEL_PROBE_OUT=orient.txt \
#   openroad -no_init -no_splash -exit -threads N scripts/repeat/mirror_only.tcl
read_db $::env(NEL_PROBE_IN)
optimize_mirroring
source scripts/repeat/orient_dump.tcl
orient_dump $::env(NEL_PROBE_OUT)
