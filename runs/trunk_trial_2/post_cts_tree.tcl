# Tree part of flow/post_cts.tcl, up to its timing repair (POST_CTS_TCL of the tree trials)

set post_cts [open flow/post_cts.tcl]
set text [read $post_cts]
close $post_cts
eval [string range $text 0 [string first "\n# Timing repair" $text]]
