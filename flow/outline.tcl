# partitions sit in a row along the south edge of the top, so their width
# is fixed here and their height follows from the utilization target
set partition_width [expr {112 * 0.432}]
set partition_margin 0.540
set partition_utilization 0.62
set partitions 8

# partitions abut; a channel would only be top area without logic
set channel 0.0

set top_utilization 0.56
set top_strip_min 31.32

# the partition's M5 straps, which its edge pins step around
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 5.400
set strap_offset 1.500
