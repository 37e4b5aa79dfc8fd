include = ["signoff/dms_eye_compact.limits.toml", "signoff/dms_eye_compact.sources.toml"]
name = "dms_eye_compact-$variant"
design = "design.json"
patience = 3

# KIT'S EXTRA DRC RULES
# Run with --only drc on the GDS of one revision (make drc-extra, drc-extra-glint,
# drc-extra-bias): the whole configurations are signoff/dms_eye.toml and its ECO
# revisions, whose release runs leave the extra rules out at this size.
[vars]
build = "build/compact"
variant = "drc-extra"
syn = "synth"
layout = "flow"
routed = "flow/9_finish"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.695" }

[files]
synth = "$build/$syn/synth.v"
def = "$build/$routed.def"
gds = "$build/$layout/dms_eye.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
