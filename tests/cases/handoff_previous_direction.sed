# phy_link_up as an output
/^  PIN phy_link_up$/,/^  END phy_link_up$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
