# laypnr's tree builder spends skew on timing unless it is bounded, and aims its leaves at a
# slew of its own choosing. Both bounds come from the clock tree settings.
lappend tree_options -max_sink_slew $clock_sink_slew -max_skew $clock_skew
