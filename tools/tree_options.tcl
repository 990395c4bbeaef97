# laypnr's tree builder spends skew on timing unless -max_skew bounds it
lappend tree_options -max_skew $clock_skew_limit
