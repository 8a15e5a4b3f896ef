include = "signoff/solent_prd_common.toml"
name = "solent_prd_bist"

# The three passes, without the run's other cases, resets and ring polling
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
