# The top's outline: two rows of four slices, margins to the die edge, channels between the slices
# and the spine between the rows. The die follows from the slice's own outline, the core stands
# 1.08 um inside it. Read by the top's flow configuration and by the project's make files.
TOP_MARGIN_X = 4.32
TOP_MARGIN_Y = 4.352
TOP_CHANNEL = 11.664
TOP_SPINE = 85.744
TWR_SLICE_OUTLINE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(PROJECT_ROOT)/flow/twr_slice/config.mk))
TWR_TOP_DIE := $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(TOP_MARGIN_X) + 4 * $(word 1,$(TWR_SLICE_OUTLINE)) + 3 * $(TOP_CHANNEL), 2 * $(TOP_MARGIN_Y) + 2 * $(word 2,$(TWR_SLICE_OUTLINE)) + $(TOP_SPINE) }')
TWR_TOP_CORE_END := $(shell awk 'BEGIN { printf "%.3f %.3f", $(word 1,$(TWR_TOP_DIE)) - 1.08, $(word 2,$(TWR_TOP_DIE)) - 1.08 }')
