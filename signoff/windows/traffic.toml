# Power over the workload run's steady traffic and its end, from the start of
# its steady traffic (FIGURE steady_start_ns), on a level's final layout:
#   signoff run signoff/windows/traffic.toml -D level=spike_router_fast \
#     --only power --out build/windows/spike_router_fast-traffic
include = ["signoff/$level.toml"]
name = "$level-traffic"

[vars]
level = "spike_router_fast"

[power]
from_ns = "steady_start_ns"
