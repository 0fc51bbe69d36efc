/g_pointer/,/);/s/\.sibling_b   (pointer_copy\[(copy + 2) % 3\]),/.sibling_b   (pointer_copy[(copy + 1) % 3]),/
