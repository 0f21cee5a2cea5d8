# a change list that moves a spare cell by one site, which the ECO stage must refuse
set spare [take_spare spare_11_buf]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + [$site getWidth]}] $y
