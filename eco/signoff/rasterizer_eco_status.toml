include = "signoff/rasterizer_eco.toml"

# release 1.4 changes only the status block, so every module that the top instantiates is simulated as written
# with the modules inside it, and the mutants fall in the status block and the top, which cannot be kept; the
# ECO's configuration draws over every module

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "serdes_phy"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "edge_unit"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "active_edge_table"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "band_sequencer"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "edge_bucket"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "phy_feeder"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "row_buffer"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"

[[mutants.keep]]
module = "stream_ingest"
reason = "unchanged in release 1.4, and drawn in the ECO's configuration"
