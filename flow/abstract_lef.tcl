# Abstract view of the final layout

read_db $::env(DB_FILE)

# Close every layer in use, rather than bloat its shapes, which on this block
# writes hundreds of thousands of well and metal rectangles
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "write_abstract_lef: wrote $::env(LEF_FILE)"
