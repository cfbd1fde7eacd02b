# ==============================================================================
# shift.sdc                          Scan shift mode constraints
# ==============================================================================

set ::dmem_mode shift
source [file join [file dirname [info script]] dmem.sdc]
