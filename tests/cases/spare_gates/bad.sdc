# a limit under every gated net's edge
set_max_transition 50 [current_design]
