# laypnr's own settings and steps for the top level's layout, which the hooks in flow/top
# source where these name them
export TOP_LAYOUT_SETTINGS := $(abspath tools/top_layout.tcl)
export TOP_ROUTE_REPAIR := $(abspath tools/top_route.tcl)
TOP_TOOL_FILES := tools/top.mk tools/top_layout.tcl tools/top_route.tcl
