# Node views at the slow corner
source flow/common/platform.tcl
source flow/common/checks.tcl

# Read the technology, cells and macros
read_platform_lefs
foreach lef $::env(NODE_MACRO_LEFS) {
  read_lef $lef
}

# Read cells first, so that the session works in ps and fF
read_corners ss
foreach lib $::env(NODE_MACRO_LIBS) {
  read_liberty $lib
}
