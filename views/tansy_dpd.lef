# Abstract of tansy_dpd, written by flow/views.tcl (write_abstract_lef) from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tansy_dpd
  FOREIGN tansy_dpd 0 0 ;
  CLASS BLOCK ;
  SIZE 3386.88 BY 846.72 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422 1 422.2 ;
    END
  END clk
  PIN coef_commit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1743.26 845.72 1743.46 846.72 ;
    END
  END coef_commit
  PIN coef_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1736.06 845.72 1736.26 846.72 ;
    END
  END coef_data[0]
  PIN coef_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1721.66 845.72 1721.86 846.72 ;
    END
  END coef_data[10]
  PIN coef_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1720.22 845.72 1720.42 846.72 ;
    END
  END coef_data[11]
  PIN coef_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1718.78 845.72 1718.98 846.72 ;
    END
  END coef_data[12]
  PIN coef_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1717.34 845.72 1717.54 846.72 ;
    END
  END coef_data[13]
  PIN coef_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1715.9 845.72 1716.1 846.72 ;
    END
  END coef_data[14]
  PIN coef_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1714.46 845.72 1714.66 846.72 ;
    END
  END coef_data[15]
  PIN coef_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1713.02 845.72 1713.22 846.72 ;
    END
  END coef_data[16]
  PIN coef_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1711.58 845.72 1711.78 846.72 ;
    END
  END coef_data[17]
  PIN coef_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1710.14 845.72 1710.34 846.72 ;
    END
  END coef_data[18]
  PIN coef_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1708.7 845.72 1708.9 846.72 ;
    END
  END coef_data[19]
  PIN coef_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1734.62 845.72 1734.82 846.72 ;
    END
  END coef_data[1]
  PIN coef_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1707.26 845.72 1707.46 846.72 ;
    END
  END coef_data[20]
  PIN coef_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1705.82 845.72 1706.02 846.72 ;
    END
  END coef_data[21]
  PIN coef_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1704.38 845.72 1704.58 846.72 ;
    END
  END coef_data[22]
  PIN coef_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1702.94 845.72 1703.14 846.72 ;
    END
  END coef_data[23]
  PIN coef_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1701.5 845.72 1701.7 846.72 ;
    END
  END coef_data[24]
  PIN coef_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1700.06 845.72 1700.26 846.72 ;
    END
  END coef_data[25]
  PIN coef_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1698.62 845.72 1698.82 846.72 ;
    END
  END coef_data[26]
  PIN coef_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1697.18 845.72 1697.38 846.72 ;
    END
  END coef_data[27]
  PIN coef_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1695.74 845.72 1695.94 846.72 ;
    END
  END coef_data[28]
  PIN coef_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1694.3 845.72 1694.5 846.72 ;
    END
  END coef_data[29]
  PIN coef_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1733.18 845.72 1733.38 846.72 ;
    END
  END coef_data[2]
  PIN coef_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1692.86 845.72 1693.06 846.72 ;
    END
  END coef_data[30]
  PIN coef_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1691.42 845.72 1691.62 846.72 ;
    END
  END coef_data[31]
  PIN coef_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1731.74 845.72 1731.94 846.72 ;
    END
  END coef_data[3]
  PIN coef_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1730.3 845.72 1730.5 846.72 ;
    END
  END coef_data[4]
  PIN coef_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1728.86 845.72 1729.06 846.72 ;
    END
  END coef_data[5]
  PIN coef_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1727.42 845.72 1727.62 846.72 ;
    END
  END coef_data[6]
  PIN coef_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1725.98 845.72 1726.18 846.72 ;
    END
  END coef_data[7]
  PIN coef_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1724.54 845.72 1724.74 846.72 ;
    END
  END coef_data[8]
  PIN coef_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1723.1 845.72 1723.3 846.72 ;
    END
  END coef_data[9]
  PIN coef_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1740.38 845.72 1740.58 846.72 ;
    END
  END coef_index[0]
  PIN coef_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1738.94 845.72 1739.14 846.72 ;
    END
  END coef_index[1]
  PIN coef_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1737.5 845.72 1737.7 846.72 ;
    END
  END coef_index[2]
  PIN coef_write
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1741.82 845.72 1742.02 846.72 ;
    END
  END coef_write
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 419.48 1 419.68 ;
    END
  END fab_clk
  PIN fab_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.96 1 417.16 ;
    END
  END fab_rst_n
  PIN fb_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1716.38 0 1716.58 1 ;
    END
  END fb_data[0]
  PIN fb_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1701.98 0 1702.18 1 ;
    END
  END fb_data[10]
  PIN fb_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1700.54 0 1700.74 1 ;
    END
  END fb_data[11]
  PIN fb_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1699.1 0 1699.3 1 ;
    END
  END fb_data[12]
  PIN fb_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1697.66 0 1697.86 1 ;
    END
  END fb_data[13]
  PIN fb_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1696.22 0 1696.42 1 ;
    END
  END fb_data[14]
  PIN fb_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1694.78 0 1694.98 1 ;
    END
  END fb_data[15]
  PIN fb_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1693.34 0 1693.54 1 ;
    END
  END fb_data[16]
  PIN fb_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1691.9 0 1692.1 1 ;
    END
  END fb_data[17]
  PIN fb_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1690.46 0 1690.66 1 ;
    END
  END fb_data[18]
  PIN fb_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1689.02 0 1689.22 1 ;
    END
  END fb_data[19]
  PIN fb_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1714.94 0 1715.14 1 ;
    END
  END fb_data[1]
  PIN fb_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1687.58 0 1687.78 1 ;
    END
  END fb_data[20]
  PIN fb_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1686.14 0 1686.34 1 ;
    END
  END fb_data[21]
  PIN fb_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1684.7 0 1684.9 1 ;
    END
  END fb_data[22]
  PIN fb_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1683.26 0 1683.46 1 ;
    END
  END fb_data[23]
  PIN fb_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1681.82 0 1682.02 1 ;
    END
  END fb_data[24]
  PIN fb_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1680.38 0 1680.58 1 ;
    END
  END fb_data[25]
  PIN fb_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1678.94 0 1679.14 1 ;
    END
  END fb_data[26]
  PIN fb_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1677.5 0 1677.7 1 ;
    END
  END fb_data[27]
  PIN fb_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1676.06 0 1676.26 1 ;
    END
  END fb_data[28]
  PIN fb_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1674.62 0 1674.82 1 ;
    END
  END fb_data[29]
  PIN fb_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1713.5 0 1713.7 1 ;
    END
  END fb_data[2]
  PIN fb_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1673.18 0 1673.38 1 ;
    END
  END fb_data[30]
  PIN fb_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1671.74 0 1671.94 1 ;
    END
  END fb_data[31]
  PIN fb_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1712.06 0 1712.26 1 ;
    END
  END fb_data[3]
  PIN fb_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1710.62 0 1710.82 1 ;
    END
  END fb_data[4]
  PIN fb_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1709.18 0 1709.38 1 ;
    END
  END fb_data[5]
  PIN fb_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1707.74 0 1707.94 1 ;
    END
  END fb_data[6]
  PIN fb_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1706.3 0 1706.5 1 ;
    END
  END fb_data[7]
  PIN fb_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1704.86 0 1705.06 1 ;
    END
  END fb_data[8]
  PIN fb_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1703.42 0 1703.62 1 ;
    END
  END fb_data[9]
  PIN fb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1670.3 0 1670.5 1 ;
    END
  END fb_valid
  PIN pkt_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 512.72 1 512.92 ;
    END
  END pkt_in_data[0]
  PIN pkt_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 487.52 1 487.72 ;
    END
  END pkt_in_data[10]
  PIN pkt_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 485 1 485.2 ;
    END
  END pkt_in_data[11]
  PIN pkt_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 482.48 1 482.68 ;
    END
  END pkt_in_data[12]
  PIN pkt_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.96 1 480.16 ;
    END
  END pkt_in_data[13]
  PIN pkt_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 477.44 1 477.64 ;
    END
  END pkt_in_data[14]
  PIN pkt_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.92 1 475.12 ;
    END
  END pkt_in_data[15]
  PIN pkt_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 472.4 1 472.6 ;
    END
  END pkt_in_data[16]
  PIN pkt_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 469.88 1 470.08 ;
    END
  END pkt_in_data[17]
  PIN pkt_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.36 1 467.56 ;
    END
  END pkt_in_data[18]
  PIN pkt_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 464.84 1 465.04 ;
    END
  END pkt_in_data[19]
  PIN pkt_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 510.2 1 510.4 ;
    END
  END pkt_in_data[1]
  PIN pkt_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 462.32 1 462.52 ;
    END
  END pkt_in_data[20]
  PIN pkt_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.8 1 460 ;
    END
  END pkt_in_data[21]
  PIN pkt_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.28 1 457.48 ;
    END
  END pkt_in_data[22]
  PIN pkt_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 454.76 1 454.96 ;
    END
  END pkt_in_data[23]
  PIN pkt_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 452.24 1 452.44 ;
    END
  END pkt_in_data[24]
  PIN pkt_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 449.72 1 449.92 ;
    END
  END pkt_in_data[25]
  PIN pkt_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 447.2 1 447.4 ;
    END
  END pkt_in_data[26]
  PIN pkt_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.68 1 444.88 ;
    END
  END pkt_in_data[27]
  PIN pkt_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.16 1 442.36 ;
    END
  END pkt_in_data[28]
  PIN pkt_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 439.64 1 439.84 ;
    END
  END pkt_in_data[29]
  PIN pkt_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 507.68 1 507.88 ;
    END
  END pkt_in_data[2]
  PIN pkt_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 437.12 1 437.32 ;
    END
  END pkt_in_data[30]
  PIN pkt_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 434.6 1 434.8 ;
    END
  END pkt_in_data[31]
  PIN pkt_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 505.16 1 505.36 ;
    END
  END pkt_in_data[3]
  PIN pkt_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 502.64 1 502.84 ;
    END
  END pkt_in_data[4]
  PIN pkt_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 500.12 1 500.32 ;
    END
  END pkt_in_data[5]
  PIN pkt_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 497.6 1 497.8 ;
    END
  END pkt_in_data[6]
  PIN pkt_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 495.08 1 495.28 ;
    END
  END pkt_in_data[7]
  PIN pkt_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.56 1 492.76 ;
    END
  END pkt_in_data[8]
  PIN pkt_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 490.04 1 490.24 ;
    END
  END pkt_in_data[9]
  PIN pkt_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 432.08 1 432.28 ;
    END
  END pkt_in_last
  PIN pkt_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 427.04 1 427.24 ;
    END
  END pkt_in_ready
  PIN pkt_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 429.56 1 429.76 ;
    END
  END pkt_in_valid
  PIN pkt_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.88 1 407.08 ;
    END
  END pkt_out_data[0]
  PIN pkt_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 381.68 1 381.88 ;
    END
  END pkt_out_data[10]
  PIN pkt_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.16 1 379.36 ;
    END
  END pkt_out_data[11]
  PIN pkt_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 376.64 1 376.84 ;
    END
  END pkt_out_data[12]
  PIN pkt_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 374.12 1 374.32 ;
    END
  END pkt_out_data[13]
  PIN pkt_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 371.6 1 371.8 ;
    END
  END pkt_out_data[14]
  PIN pkt_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 369.08 1 369.28 ;
    END
  END pkt_out_data[15]
  PIN pkt_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.56 1 366.76 ;
    END
  END pkt_out_data[16]
  PIN pkt_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 364.04 1 364.24 ;
    END
  END pkt_out_data[17]
  PIN pkt_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 361.52 1 361.72 ;
    END
  END pkt_out_data[18]
  PIN pkt_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 359 1 359.2 ;
    END
  END pkt_out_data[19]
  PIN pkt_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.36 1 404.56 ;
    END
  END pkt_out_data[1]
  PIN pkt_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 356.48 1 356.68 ;
    END
  END pkt_out_data[20]
  PIN pkt_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.96 1 354.16 ;
    END
  END pkt_out_data[21]
  PIN pkt_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 351.44 1 351.64 ;
    END
  END pkt_out_data[22]
  PIN pkt_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 348.92 1 349.12 ;
    END
  END pkt_out_data[23]
  PIN pkt_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 346.4 1 346.6 ;
    END
  END pkt_out_data[24]
  PIN pkt_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.88 1 344.08 ;
    END
  END pkt_out_data[25]
  PIN pkt_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 341.36 1 341.56 ;
    END
  END pkt_out_data[26]
  PIN pkt_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 338.84 1 339.04 ;
    END
  END pkt_out_data[27]
  PIN pkt_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 336.32 1 336.52 ;
    END
  END pkt_out_data[28]
  PIN pkt_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 333.8 1 334 ;
    END
  END pkt_out_data[29]
  PIN pkt_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 401.84 1 402.04 ;
    END
  END pkt_out_data[2]
  PIN pkt_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 331.28 1 331.48 ;
    END
  END pkt_out_data[30]
  PIN pkt_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 328.76 1 328.96 ;
    END
  END pkt_out_data[31]
  PIN pkt_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 399.32 1 399.52 ;
    END
  END pkt_out_data[3]
  PIN pkt_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 396.8 1 397 ;
    END
  END pkt_out_data[4]
  PIN pkt_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 394.28 1 394.48 ;
    END
  END pkt_out_data[5]
  PIN pkt_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.76 1 391.96 ;
    END
  END pkt_out_data[6]
  PIN pkt_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 389.24 1 389.44 ;
    END
  END pkt_out_data[7]
  PIN pkt_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 386.72 1 386.92 ;
    END
  END pkt_out_data[8]
  PIN pkt_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 384.2 1 384.4 ;
    END
  END pkt_out_data[9]
  PIN pkt_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 409.4 1 409.6 ;
    END
  END pkt_out_last
  PIN pkt_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 414.44 1 414.64 ;
    END
  END pkt_out_ready
  PIN pkt_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.92 1 412.12 ;
    END
  END pkt_out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.52 1 424.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 517.76 1 517.96 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 537.92 1 538.12 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 535.4 1 535.6 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 532.88 1 533.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 530.36 1 530.56 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 527.84 1 528.04 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 525.32 1 525.52 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.8 1 523 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 520.28 1 520.48 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 515.24 1 515.44 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 326.24 1 326.44 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 323.72 1 323.92 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 321.2 1 321.4 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 318.68 1 318.88 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 316.16 1 316.36 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 313.64 1 313.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.12 1 311.32 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 308.6 1 308.8 ;
    END
  END scan_out[7]
  PIN tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1689.98 845.72 1690.18 846.72 ;
    END
  END tx_data[0]
  PIN tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1675.58 845.72 1675.78 846.72 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1674.14 845.72 1674.34 846.72 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1672.7 845.72 1672.9 846.72 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1671.26 845.72 1671.46 846.72 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1669.82 845.72 1670.02 846.72 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1668.38 845.72 1668.58 846.72 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1666.94 845.72 1667.14 846.72 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1665.5 845.72 1665.7 846.72 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1664.06 845.72 1664.26 846.72 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1662.62 845.72 1662.82 846.72 ;
    END
  END tx_data[19]
  PIN tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1688.54 845.72 1688.74 846.72 ;
    END
  END tx_data[1]
  PIN tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1661.18 845.72 1661.38 846.72 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1659.74 845.72 1659.94 846.72 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1658.3 845.72 1658.5 846.72 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1656.86 845.72 1657.06 846.72 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1655.42 845.72 1655.62 846.72 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1653.98 845.72 1654.18 846.72 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1652.54 845.72 1652.74 846.72 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1651.1 845.72 1651.3 846.72 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1649.66 845.72 1649.86 846.72 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1648.22 845.72 1648.42 846.72 ;
    END
  END tx_data[29]
  PIN tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1687.1 845.72 1687.3 846.72 ;
    END
  END tx_data[2]
  PIN tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1646.78 845.72 1646.98 846.72 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1645.34 845.72 1645.54 846.72 ;
    END
  END tx_data[31]
  PIN tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1685.66 845.72 1685.86 846.72 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1684.22 845.72 1684.42 846.72 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1682.78 845.72 1682.98 846.72 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1681.34 845.72 1681.54 846.72 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1679.9 845.72 1680.1 846.72 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1678.46 845.72 1678.66 846.72 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1677.02 845.72 1677.22 846.72 ;
    END
  END tx_data[9]
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1643.9 845.72 1644.1 846.72 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3354.28 10.71 3356.48 836.01 ;
        RECT  3278.68 10.71 3280.88 836.01 ;
        RECT  3203.08 10.71 3205.28 836.01 ;
        RECT  3127.48 10.71 3129.68 836.01 ;
        RECT  3051.88 10.71 3054.08 836.01 ;
        RECT  2976.28 10.71 2978.48 836.01 ;
        RECT  2900.68 10.71 2902.88 836.01 ;
        RECT  2825.08 10.71 2827.28 836.01 ;
        RECT  2749.48 10.71 2751.68 836.01 ;
        RECT  2673.88 10.71 2676.08 836.01 ;
        RECT  2598.28 10.71 2600.48 836.01 ;
        RECT  2522.68 11.12 2524.88 835.6 ;
        RECT  2447.08 11.12 2449.28 835.6 ;
        RECT  2371.48 11.12 2373.68 835.6 ;
        RECT  2295.88 11.12 2298.08 835.6 ;
        RECT  2220.28 11.12 2222.48 835.6 ;
        RECT  2144.68 11.12 2146.88 835.6 ;
        RECT  2069.08 11.12 2071.28 835.6 ;
        RECT  1993.48 11.12 1995.68 835.6 ;
        RECT  1917.88 11.12 1920.08 835.6 ;
        RECT  1842.28 11.12 1844.48 835.6 ;
        RECT  1766.68 11.12 1768.88 835.6 ;
        RECT  1691.08 10.71 1693.28 836.01 ;
        RECT  1615.48 11.12 1617.68 835.6 ;
        RECT  1539.88 11.12 1542.08 835.6 ;
        RECT  1464.28 11.12 1466.48 835.6 ;
        RECT  1388.68 11.12 1390.88 835.6 ;
        RECT  1313.08 11.12 1315.28 835.6 ;
        RECT  1237.48 11.12 1239.68 835.6 ;
        RECT  1161.88 11.12 1164.08 835.6 ;
        RECT  1086.28 11.12 1088.48 835.6 ;
        RECT  1010.68 11.12 1012.88 835.6 ;
        RECT  935.08 11.12 937.28 835.6 ;
        RECT  859.48 11.12 861.68 835.6 ;
        RECT  783.88 10.71 786.08 836.01 ;
        RECT  708.28 10.71 710.48 836.01 ;
        RECT  632.68 10.71 634.88 836.01 ;
        RECT  557.08 10.71 559.28 836.01 ;
        RECT  481.48 10.71 483.68 836.01 ;
        RECT  405.88 10.71 408.08 836.01 ;
        RECT  330.28 10.71 332.48 836.01 ;
        RECT  254.68 10.71 256.88 836.01 ;
        RECT  179.08 10.71 181.28 836.01 ;
        RECT  103.48 10.71 105.68 836.01 ;
        RECT  27.88 10.71 30.08 836.01 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3316.48 11.12 3318.68 835.6 ;
        RECT  3240.88 11.12 3243.08 835.6 ;
        RECT  3165.28 11.12 3167.48 835.6 ;
        RECT  3089.68 11.12 3091.88 835.6 ;
        RECT  3014.08 11.12 3016.28 835.6 ;
        RECT  2938.48 11.12 2940.68 835.6 ;
        RECT  2862.88 11.12 2865.08 835.6 ;
        RECT  2787.28 11.12 2789.48 835.6 ;
        RECT  2711.68 11.12 2713.88 835.6 ;
        RECT  2636.08 11.12 2638.28 835.6 ;
        RECT  2560.48 11.12 2562.68 835.6 ;
        RECT  2484.88 11.12 2487.08 835.6 ;
        RECT  2409.28 11.12 2411.48 835.6 ;
        RECT  2333.68 11.12 2335.88 835.6 ;
        RECT  2258.08 11.12 2260.28 835.6 ;
        RECT  2182.48 11.12 2184.68 835.6 ;
        RECT  2106.88 11.12 2109.08 835.6 ;
        RECT  2031.28 11.12 2033.48 835.6 ;
        RECT  1955.68 11.12 1957.88 835.6 ;
        RECT  1880.08 11.12 1882.28 835.6 ;
        RECT  1804.48 11.12 1806.68 835.6 ;
        RECT  1728.88 11.12 1731.08 835.6 ;
        RECT  1653.28 11.12 1655.48 835.6 ;
        RECT  1577.68 11.12 1579.88 835.6 ;
        RECT  1502.08 11.12 1504.28 835.6 ;
        RECT  1426.48 11.12 1428.68 835.6 ;
        RECT  1350.88 11.12 1353.08 835.6 ;
        RECT  1275.28 11.12 1277.48 835.6 ;
        RECT  1199.68 11.12 1201.88 835.6 ;
        RECT  1124.08 11.12 1126.28 835.6 ;
        RECT  1048.48 11.12 1050.68 835.6 ;
        RECT  972.88 11.12 975.08 835.6 ;
        RECT  897.28 11.12 899.48 835.6 ;
        RECT  821.68 11.12 823.88 835.6 ;
        RECT  746.08 11.12 748.28 835.6 ;
        RECT  670.48 11.12 672.68 835.6 ;
        RECT  594.88 11.12 597.08 835.6 ;
        RECT  519.28 11.12 521.48 835.6 ;
        RECT  443.68 11.12 445.88 835.6 ;
        RECT  368.08 11.12 370.28 835.6 ;
        RECT  292.48 11.12 294.68 835.6 ;
        RECT  216.88 11.12 219.08 835.6 ;
        RECT  141.28 11.12 143.48 835.6 ;
        RECT  65.68 11.12 67.88 835.6 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3376.8 846.72 ;
    LAYER Metal2 ;
     RECT  0 0 3376.8 846.72 ;
    LAYER Metal3 ;
     RECT  0 0 3376.8 846.72 ;
    LAYER Metal4 ;
     RECT  0 0 3376.8 846.72 ;
    LAYER Metal5 ;
     RECT  0 0 3376.8 846.72 ;
    LAYER TopMetal1 ;
     RECT  0 0 3376.8 846.72 ;
  END
END tansy_dpd
END LIBRARY
