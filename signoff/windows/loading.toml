# Power over the workload run's table loading, from its start to the start of
# its steady traffic (FIGURE steady_start_ns), on a level's final layout:
#   signoff run signoff/windows/loading.toml -D level=spike_router_fast \
#     --only power --out build/windows/spike_router_fast-loading
include = ["signoff/$level.toml"]
name = "$level-loading"

[vars]
level = "spike_router_fast"

[power]
to_ns = "steady_start_ns"
