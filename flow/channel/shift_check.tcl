# Channel constraints in shift mode

source flow/common/stage.tcl
source flow/channel/settings.tcl

read_views slow
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
source flow/channel/checks.tcl
check_constraints
finish_checks
