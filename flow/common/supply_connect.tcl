# Cells added by repair and legalization join the supply nets here, so that the placed
# database already has every supply pin connected.
global_connect
