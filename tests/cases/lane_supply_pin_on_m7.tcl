# Bad floorplan: a VDD pin shape on M7, above the lane's supply layer

set block [ord::get_db_block]
set pin [odb::dbBPin_create [$block findBTerm VDD]]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M7] 2000 2000 2544 90000
$pin setPlacementStatus FIRM
