# The router's tree builder spends skew on timing unless -max_skew bounds
# it, an option of its own.
set cts_tool_args [list -max_skew $cts_max_skew]
