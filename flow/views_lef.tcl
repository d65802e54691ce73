# LEF abstract of the routed block, before the L is drawn into it

read_db $::env(DATABASE)

# Every layer that holds a shape is blocked over the whole square here.
# flow/lef_outline.py then cuts each obstruction back to the L.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
