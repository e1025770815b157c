# ============================================================================
# outline_boxed.tcl : a base database whose die lost its notch
# ============================================================================
set block [ord::get_db_block]

# the die's bounding box in place of the L
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
