realign_2 realign_3 realign_1 realign_32 realign_close realign_hold realign_hunt
