# Spine macros pushed into each other.
set spine_channel -100.0
