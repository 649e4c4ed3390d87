# Synthesis hook

# Keep the selector as one instance so that placement can fence its cells
setattr -mod -set keep_hierarchy 1 msc_selector*
