include = "signoff/solent_prd_common.toml"

# Power and IR are judged over the measured search while the next occasion is
# offered, the requirement's peak workload, and not over the whole run.
[power]
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "search_end_ns"
