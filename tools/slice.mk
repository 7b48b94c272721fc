# laypnr's own settings for the slice's layout, which the slice's clock tree and global route
# hooks source
export SLICE_LAYOUT_SETTINGS := $(abspath tools/slice_layout.tcl)
SLICE_TOOL_FILES := tools/slice.mk tools/slice_layout.tcl
