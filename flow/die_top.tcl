set bank [$database findMaster tme_bank]
set delivery [$database findMaster tme_delivery]
set bank_w [microns [$bank getWidth]]
set bank_h [microns [$bank getHeight]]
set delivery_w [microns [$delivery getWidth]]
set delivery_h [microns [$delivery getHeight]]

set die_w [expr {ceil((2 * $bank_w + 2 * $channel + $delivery_w) / $width_step) * $width_step}]
set die_h [expr {ceil(($strip + 2 * $bank_h + $channel) / $height_step) * $height_step}]
set core_w $die_w
set core_h $die_h
set taps 0
set top_region_h [expr {$die_h - $strip - $delivery_h - $channel}]
puts [format "top region %.3f x %.3f um, die aspect %.3f" $delivery_w $top_region_h [expr {$die_w / $die_h}]]
