# ------------------------------------------------------------------
# prestatyn_ransac_eco_units.toml
# Mutants of the release 2.1 change alone
# ------------------------------------------------------------------

# The change's configuration, with every module that the change leaves
# as it was simulated without mutants, so that the draw falls in the
# register block, the pose output and the top, which the change wires
# and which cannot be kept. For the function checks:
# signoff run signoff/prestatyn_ransac_eco_units.toml --only design,bench,mutants
include = "signoff/prestatyn_ransac_eco.toml"

# ------------------------------------------------------------------
# modules without mutants
# ------------------------------------------------------------------

[[mutants.keep]]
module = "ransac_cdc"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_clock_gate"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_clock_mux"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_corr_store"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_ctrl"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_hyp_store"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_inlier"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_list_store"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_load"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_rank"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_reset_sync"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_sampler"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_score"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"

[[mutants.keep]]
module = "ransac_solver"
reason = "unchanged since release 2.0, whose own sign-off draws mutants in it"
