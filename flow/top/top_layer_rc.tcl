# The platform gives M8 and M9 no resistance, and the power grid analysis stops on them. These values are
# those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NAMES
source $::env(PROJECT_DIR)/flow/common/unique_names.tcl
