# ==============================================================================
# func.sdc                           Functional mode constraints
# ==============================================================================

set ::dmem_mode func
source [file join [file dirname [info script]] dmem.sdc]
