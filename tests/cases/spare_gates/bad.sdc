# a limit under every gated net's edge
set_max_transition 30 [current_design]
