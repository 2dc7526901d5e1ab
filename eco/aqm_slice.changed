# registers whose logic the 1.2 patch changes, with the slice ECO that implements them
u_cfg.seed
u_cfg.seed_defer
u_decision.random_state
