# skew bound and a tree of buffers alone
# without a bound the builder spends skew on data paths, which the port
# windows of sign-off do not allow; without inverters every leaf net keeps
# the clock's polarity, so a macro can be hung on any of them
lappend cts_args -max_skew $clock_max_skew -no_inverters
