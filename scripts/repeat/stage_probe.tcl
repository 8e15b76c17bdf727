# Diagnostic run of a stage of the flow, not part of it: the stage's script runs unchanged with
# the mirroring step wrapped, so that the database is written just before and just after it, in
# $NEL_PROBE_DIR. Used to find where two builds from the same input part.
# usage (in a project folder whose build/nel holds the stage's input database and grade/):
#   NEL_PROBE_STAGE=flow/nel/place.tcl NEL_PROBE_DIR=DIR \
#   openroad -no_init -no_splash -exit scripts/repeat/stage_probe.tcl
rename optimize_mirroring nel_tool_optimize_mirroring
proc optimize_mirroring {args} {
  write_db $::env(NEL_PROBE_DIR)/before_mirror.odb
  nel_tool_optimize_mirroring {*}$args
  write_db $::env(NEL_PROBE_DIR)/after_mirror.odb
}
source $::env(NEL_PROBE_STAGE)
