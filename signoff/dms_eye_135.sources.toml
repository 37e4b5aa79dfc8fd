[power]
sources.VDD = [
  ["TopMetal1", 63.880, 50.000],
  ["TopMetal1", 63.880, 150.000],
  ["TopMetal1", 63.880, 250.000],
  ["TopMetal1", 63.880, 350.000],
  ["TopMetal1", 63.880, 450.000],
  ["TopMetal1", 63.880, 550.000],
  ["TopMetal1", 63.880, 650.000],
  ["TopMetal1", 63.880, 750.000],
  ["TopMetal1", 63.880, 850.000],
  ["TopMetal1", 63.880, 950.000],
  ["TopMetal1", 63.880, 1050.000],
  ["TopMetal1", 63.880, 1150.000],
  ["TopMetal1", 63.880, 1250.000],
  ["TopMetal1", 63.880, 1350.000],
  ["TopMetal1", 63.880, 1450.000],
  ["TopMetal1", 63.880, 1550.000],
  ["TopMetal1", 63.880, 1650.000],
  ["TopMetal1", 63.880, 1750.000],
  ["TopMetal1", 63.880, 1850.000],
  ["TopMetal1", 139.480, 50.000],
  ["TopMetal1", 139.480, 150.000],
  ["TopMetal1", 139.480, 250.000],
  ["TopMetal1", 139.480, 350.000],
  ["TopMetal1", 139.480, 450.000],
  ["TopMetal1", 139.480, 550.000],
  ["TopMetal1", 139.480, 650.000],
  ["TopMetal1", 139.480, 750.000],
  ["TopMetal1", 139.480, 850.000],
  ["TopMetal1", 139.480, 950.000],
  ["TopMetal1", 139.480, 1050.000],
  ["TopMetal1", 139.480, 1150.000],
  ["TopMetal1", 139.480, 1250.000],
  ["TopMetal1", 139.480, 1350.000],
  ["TopMetal1", 139.480, 1450.000],
  ["TopMetal1", 139.480, 1550.000],
  ["TopMetal1", 139.480, 1650.000],
  ["TopMetal1", 139.480, 1750.000],
  ["TopMetal1", 139.480, 1850.000],
  ["TopMetal1", 215.080, 50.000],
  ["TopMetal1", 215.080, 150.000],
  ["TopMetal1", 215.080, 250.000],
  ["TopMetal1", 215.080, 350.000],
  ["TopMetal1", 215.080, 450.000],
  ["TopMetal1", 215.080, 550.000],
  ["TopMetal1", 215.080, 650.000],
  ["TopMetal1", 215.080, 750.000],
  ["TopMetal1", 215.080, 850.000],
  ["TopMetal1", 215.080, 950.000],
  ["TopMetal1", 215.080, 1050.000],
  ["TopMetal1", 215.080, 1150.000],
  ["TopMetal1", 215.080, 1250.000],
  ["TopMetal1", 215.080, 1350.000],
  ["TopMetal1", 215.080, 1450.000],
  ["TopMetal1", 215.080, 1550.000],
  ["TopMetal1", 215.080, 1650.000],
  ["TopMetal1", 215.080, 1750.000],
  ["TopMetal1", 215.080, 1850.000],
  ["TopMetal1", 290.680, 50.000],
  ["TopMetal1", 290.680, 150.000],
  ["TopMetal1", 290.680, 250.000],
  ["TopMetal1", 290.680, 350.000],
  ["TopMetal1", 290.680, 450.000],
  ["TopMetal1", 290.680, 550.000],
  ["TopMetal1", 290.680, 650.000],
  ["TopMetal1", 290.680, 750.000],
  ["TopMetal1", 290.680, 850.000],
  ["TopMetal1", 290.680, 950.000],
  ["TopMetal1", 290.680, 1050.000],
  ["TopMetal1", 290.680, 1150.000],
  ["TopMetal1", 290.680, 1250.000],
  ["TopMetal1", 290.680, 1350.000],
  ["TopMetal1", 290.680, 1450.000],
  ["TopMetal1", 290.680, 1550.000],
  ["TopMetal1", 290.680, 1650.000],
  ["TopMetal1", 290.680, 1750.000],
  ["TopMetal1", 290.680, 1850.000],
  ["TopMetal1", 366.280, 50.000],
  ["TopMetal1", 366.280, 150.000],
  ["TopMetal1", 366.280, 250.000],
  ["TopMetal1", 366.280, 350.000],
  ["TopMetal1", 366.280, 450.000],
  ["TopMetal1", 366.280, 550.000],
  ["TopMetal1", 366.280, 650.000],
  ["TopMetal1", 366.280, 750.000],
  ["TopMetal1", 366.280, 850.000],
  ["TopMetal1", 366.280, 950.000],
  ["TopMetal1", 366.280, 1050.000],
  ["TopMetal1", 366.280, 1150.000],
  ["TopMetal1", 366.280, 1250.000],
  ["TopMetal1", 366.280, 1350.000],
  ["TopMetal1", 366.280, 1450.000],
  ["TopMetal1", 366.280, 1550.000],
  ["TopMetal1", 366.280, 1650.000],
  ["TopMetal1", 366.280, 1750.000],
  ["TopMetal1", 366.280, 1850.000],
  ["TopMetal1", 441.880, 50.000],
  ["TopMetal1", 441.880, 150.000],
  ["TopMetal1", 441.880, 250.000],
  ["TopMetal1", 441.880, 350.000],
  ["TopMetal1", 441.880, 450.000],
  ["TopMetal1", 441.880, 550.000],
  ["TopMetal1", 441.880, 650.000],
  ["TopMetal1", 441.880, 750.000],
  ["TopMetal1", 441.880, 850.000],
  ["TopMetal1", 441.880, 950.000],
  ["TopMetal1", 441.880, 1050.000],
  ["TopMetal1", 441.880, 1150.000],
  ["TopMetal1", 441.880, 1250.000],
  ["TopMetal1", 441.880, 1350.000],
  ["TopMetal1", 441.880, 1450.000],
  ["TopMetal1", 441.880, 1550.000],
  ["TopMetal1", 441.880, 1650.000],
  ["TopMetal1", 441.880, 1750.000],
  ["TopMetal1", 441.880, 1850.000],
  ["TopMetal1", 517.480, 50.000],
  ["TopMetal1", 517.480, 150.000],
  ["TopMetal1", 517.480, 250.000],
  ["TopMetal1", 517.480, 350.000],
  ["TopMetal1", 517.480, 450.000],
  ["TopMetal1", 517.480, 550.000],
  ["TopMetal1", 517.480, 650.000],
  ["TopMetal1", 517.480, 750.000],
  ["TopMetal1", 517.480, 850.000],
  ["TopMetal1", 517.480, 950.000],
  ["TopMetal1", 517.480, 1050.000],
  ["TopMetal1", 517.480, 1150.000],
  ["TopMetal1", 517.480, 1250.000],
  ["TopMetal1", 517.480, 1350.000],
  ["TopMetal1", 517.480, 1450.000],
  ["TopMetal1", 517.480, 1550.000],
  ["TopMetal1", 517.480, 1650.000],
  ["TopMetal1", 517.480, 1750.000],
  ["TopMetal1", 517.480, 1850.000],
  ["TopMetal1", 593.080, 50.000],
  ["TopMetal1", 593.080, 150.000],
  ["TopMetal1", 593.080, 250.000],
  ["TopMetal1", 593.080, 350.000],
  ["TopMetal1", 593.080, 450.000],
  ["TopMetal1", 593.080, 550.000],
  ["TopMetal1", 593.080, 650.000],
  ["TopMetal1", 593.080, 750.000],
  ["TopMetal1", 593.080, 850.000],
  ["TopMetal1", 593.080, 950.000],
  ["TopMetal1", 593.080, 1050.000],
  ["TopMetal1", 593.080, 1150.000],
  ["TopMetal1", 593.080, 1250.000],
  ["TopMetal1", 593.080, 1350.000],
  ["TopMetal1", 593.080, 1450.000],
  ["TopMetal1", 593.080, 1550.000],
  ["TopMetal1", 593.080, 1650.000],
  ["TopMetal1", 593.080, 1750.000],
  ["TopMetal1", 593.080, 1850.000],
  ["TopMetal1", 668.680, 50.000],
  ["TopMetal1", 668.680, 150.000],
  ["TopMetal1", 668.680, 250.000],
  ["TopMetal1", 668.680, 350.000],
  ["TopMetal1", 668.680, 450.000],
  ["TopMetal1", 668.680, 550.000],
  ["TopMetal1", 668.680, 650.000],
  ["TopMetal1", 668.680, 750.000],
  ["TopMetal1", 668.680, 850.000],
  ["TopMetal1", 668.680, 950.000],
  ["TopMetal1", 668.680, 1050.000],
  ["TopMetal1", 668.680, 1150.000],
  ["TopMetal1", 668.680, 1250.000],
  ["TopMetal1", 668.680, 1350.000],
  ["TopMetal1", 668.680, 1450.000],
  ["TopMetal1", 668.680, 1550.000],
  ["TopMetal1", 668.680, 1650.000],
  ["TopMetal1", 668.680, 1750.000],
  ["TopMetal1", 668.680, 1850.000],
  ["TopMetal1", 744.280, 50.000],
  ["TopMetal1", 744.280, 150.000],
  ["TopMetal1", 744.280, 250.000],
  ["TopMetal1", 744.280, 350.000],
  ["TopMetal1", 744.280, 450.000],
  ["TopMetal1", 744.280, 550.000],
  ["TopMetal1", 744.280, 650.000],
  ["TopMetal1", 744.280, 750.000],
  ["TopMetal1", 744.280, 850.000],
  ["TopMetal1", 744.280, 950.000],
  ["TopMetal1", 744.280, 1050.000],
  ["TopMetal1", 744.280, 1150.000],
  ["TopMetal1", 744.280, 1250.000],
  ["TopMetal1", 744.280, 1350.000],
  ["TopMetal1", 744.280, 1450.000],
  ["TopMetal1", 744.280, 1550.000],
  ["TopMetal1", 744.280, 1650.000],
  ["TopMetal1", 744.280, 1750.000],
  ["TopMetal1", 744.280, 1850.000],
  ["TopMetal1", 819.880, 50.000],
  ["TopMetal1", 819.880, 150.000],
  ["TopMetal1", 819.880, 250.000],
  ["TopMetal1", 819.880, 350.000],
  ["TopMetal1", 819.880, 450.000],
  ["TopMetal1", 819.880, 550.000],
  ["TopMetal1", 819.880, 650.000],
  ["TopMetal1", 819.880, 750.000],
  ["TopMetal1", 819.880, 850.000],
  ["TopMetal1", 819.880, 950.000],
  ["TopMetal1", 819.880, 1050.000],
  ["TopMetal1", 819.880, 1150.000],
  ["TopMetal1", 819.880, 1250.000],
  ["TopMetal1", 819.880, 1350.000],
  ["TopMetal1", 819.880, 1450.000],
  ["TopMetal1", 819.880, 1550.000],
  ["TopMetal1", 819.880, 1650.000],
  ["TopMetal1", 819.880, 1750.000],
  ["TopMetal1", 819.880, 1850.000],
  ["TopMetal1", 895.480, 50.000],
  ["TopMetal1", 895.480, 150.000],
  ["TopMetal1", 895.480, 250.000],
  ["TopMetal1", 895.480, 350.000],
  ["TopMetal1", 895.480, 450.000],
  ["TopMetal1", 895.480, 550.000],
  ["TopMetal1", 895.480, 650.000],
  ["TopMetal1", 895.480, 750.000],
  ["TopMetal1", 895.480, 850.000],
  ["TopMetal1", 895.480, 950.000],
  ["TopMetal1", 895.480, 1050.000],
  ["TopMetal1", 895.480, 1150.000],
  ["TopMetal1", 895.480, 1250.000],
  ["TopMetal1", 895.480, 1350.000],
  ["TopMetal1", 895.480, 1450.000],
  ["TopMetal1", 895.480, 1550.000],
  ["TopMetal1", 895.480, 1650.000],
  ["TopMetal1", 895.480, 1750.000],
  ["TopMetal1", 895.480, 1850.000],
  ["TopMetal1", 971.080, 50.000],
  ["TopMetal1", 971.080, 150.000],
  ["TopMetal1", 971.080, 250.000],
  ["TopMetal1", 971.080, 350.000],
  ["TopMetal1", 971.080, 450.000],
  ["TopMetal1", 971.080, 550.000],
  ["TopMetal1", 971.080, 650.000],
  ["TopMetal1", 971.080, 750.000],
  ["TopMetal1", 971.080, 850.000],
  ["TopMetal1", 971.080, 950.000],
  ["TopMetal1", 971.080, 1050.000],
  ["TopMetal1", 971.080, 1150.000],
  ["TopMetal1", 971.080, 1250.000],
  ["TopMetal1", 971.080, 1350.000],
  ["TopMetal1", 971.080, 1450.000],
  ["TopMetal1", 971.080, 1550.000],
  ["TopMetal1", 971.080, 1650.000],
  ["TopMetal1", 971.080, 1750.000],
  ["TopMetal1", 971.080, 1850.000],
  ["TopMetal1", 1046.680, 50.000],
  ["TopMetal1", 1046.680, 150.000],
  ["TopMetal1", 1046.680, 250.000],
  ["TopMetal1", 1046.680, 350.000],
  ["TopMetal1", 1046.680, 450.000],
  ["TopMetal1", 1046.680, 550.000],
  ["TopMetal1", 1046.680, 650.000],
  ["TopMetal1", 1046.680, 750.000],
  ["TopMetal1", 1046.680, 850.000],
  ["TopMetal1", 1046.680, 950.000],
  ["TopMetal1", 1046.680, 1050.000],
  ["TopMetal1", 1046.680, 1150.000],
  ["TopMetal1", 1046.680, 1250.000],
  ["TopMetal1", 1046.680, 1350.000],
  ["TopMetal1", 1046.680, 1450.000],
  ["TopMetal1", 1046.680, 1550.000],
  ["TopMetal1", 1046.680, 1650.000],
  ["TopMetal1", 1046.680, 1750.000],
  ["TopMetal1", 1046.680, 1850.000],
  ["TopMetal1", 1122.280, 50.000],
  ["TopMetal1", 1122.280, 150.000],
  ["TopMetal1", 1122.280, 250.000],
  ["TopMetal1", 1122.280, 350.000],
  ["TopMetal1", 1122.280, 450.000],
  ["TopMetal1", 1122.280, 550.000],
  ["TopMetal1", 1122.280, 650.000],
  ["TopMetal1", 1122.280, 750.000],
  ["TopMetal1", 1122.280, 850.000],
  ["TopMetal1", 1122.280, 950.000],
  ["TopMetal1", 1122.280, 1050.000],
  ["TopMetal1", 1122.280, 1150.000],
  ["TopMetal1", 1122.280, 1250.000],
  ["TopMetal1", 1122.280, 1350.000],
  ["TopMetal1", 1122.280, 1450.000],
  ["TopMetal1", 1122.280, 1550.000],
  ["TopMetal1", 1122.280, 1650.000],
  ["TopMetal1", 1122.280, 1750.000],
  ["TopMetal1", 1122.280, 1850.000],
  ["TopMetal1", 1197.880, 50.000],
  ["TopMetal1", 1197.880, 150.000],
  ["TopMetal1", 1197.880, 250.000],
  ["TopMetal1", 1197.880, 350.000],
  ["TopMetal1", 1197.880, 450.000],
  ["TopMetal1", 1197.880, 550.000],
  ["TopMetal1", 1197.880, 650.000],
  ["TopMetal1", 1197.880, 750.000],
  ["TopMetal1", 1197.880, 850.000],
  ["TopMetal1", 1197.880, 950.000],
  ["TopMetal1", 1197.880, 1050.000],
  ["TopMetal1", 1197.880, 1150.000],
  ["TopMetal1", 1197.880, 1250.000],
  ["TopMetal1", 1197.880, 1350.000],
  ["TopMetal1", 1197.880, 1450.000],
  ["TopMetal1", 1197.880, 1550.000],
  ["TopMetal1", 1197.880, 1650.000],
  ["TopMetal1", 1197.880, 1750.000],
  ["TopMetal1", 1197.880, 1850.000],
  ["TopMetal1", 1273.480, 50.000],
  ["TopMetal1", 1273.480, 150.000],
  ["TopMetal1", 1273.480, 250.000],
  ["TopMetal1", 1273.480, 350.000],
  ["TopMetal1", 1273.480, 450.000],
  ["TopMetal1", 1273.480, 550.000],
  ["TopMetal1", 1273.480, 650.000],
  ["TopMetal1", 1273.480, 750.000],
  ["TopMetal1", 1273.480, 850.000],
  ["TopMetal1", 1273.480, 950.000],
  ["TopMetal1", 1273.480, 1050.000],
  ["TopMetal1", 1273.480, 1150.000],
  ["TopMetal1", 1273.480, 1250.000],
  ["TopMetal1", 1273.480, 1350.000],
  ["TopMetal1", 1273.480, 1450.000],
  ["TopMetal1", 1273.480, 1550.000],
  ["TopMetal1", 1273.480, 1650.000],
  ["TopMetal1", 1273.480, 1750.000],
  ["TopMetal1", 1273.480, 1850.000],
  ["TopMetal1", 1349.080, 50.000],
  ["TopMetal1", 1349.080, 150.000],
  ["TopMetal1", 1349.080, 250.000],
  ["TopMetal1", 1349.080, 350.000],
  ["TopMetal1", 1349.080, 450.000],
  ["TopMetal1", 1349.080, 550.000],
  ["TopMetal1", 1349.080, 650.000],
  ["TopMetal1", 1349.080, 750.000],
  ["TopMetal1", 1349.080, 850.000],
  ["TopMetal1", 1349.080, 950.000],
  ["TopMetal1", 1349.080, 1050.000],
  ["TopMetal1", 1349.080, 1150.000],
  ["TopMetal1", 1349.080, 1250.000],
  ["TopMetal1", 1349.080, 1350.000],
  ["TopMetal1", 1349.080, 1450.000],
  ["TopMetal1", 1349.080, 1550.000],
  ["TopMetal1", 1349.080, 1650.000],
  ["TopMetal1", 1349.080, 1750.000],
  ["TopMetal1", 1349.080, 1850.000],
  ["TopMetal1", 1424.680, 50.000],
  ["TopMetal1", 1424.680, 150.000],
  ["TopMetal1", 1424.680, 250.000],
  ["TopMetal1", 1424.680, 350.000],
  ["TopMetal1", 1424.680, 450.000],
  ["TopMetal1", 1424.680, 550.000],
  ["TopMetal1", 1424.680, 650.000],
  ["TopMetal1", 1424.680, 750.000],
  ["TopMetal1", 1424.680, 850.000],
  ["TopMetal1", 1424.680, 950.000],
  ["TopMetal1", 1424.680, 1050.000],
  ["TopMetal1", 1424.680, 1150.000],
  ["TopMetal1", 1424.680, 1250.000],
  ["TopMetal1", 1424.680, 1350.000],
  ["TopMetal1", 1424.680, 1450.000],
  ["TopMetal1", 1424.680, 1550.000],
  ["TopMetal1", 1424.680, 1650.000],
  ["TopMetal1", 1424.680, 1750.000],
  ["TopMetal1", 1424.680, 1850.000],
  ["TopMetal1", 1500.280, 50.000],
  ["TopMetal1", 1500.280, 150.000],
  ["TopMetal1", 1500.280, 250.000],
  ["TopMetal1", 1500.280, 350.000],
  ["TopMetal1", 1500.280, 450.000],
  ["TopMetal1", 1500.280, 550.000],
  ["TopMetal1", 1500.280, 650.000],
  ["TopMetal1", 1500.280, 750.000],
  ["TopMetal1", 1500.280, 850.000],
  ["TopMetal1", 1500.280, 950.000],
  ["TopMetal1", 1500.280, 1050.000],
  ["TopMetal1", 1500.280, 1150.000],
  ["TopMetal1", 1500.280, 1250.000],
  ["TopMetal1", 1500.280, 1350.000],
  ["TopMetal1", 1500.280, 1450.000],
  ["TopMetal1", 1500.280, 1550.000],
  ["TopMetal1", 1500.280, 1650.000],
  ["TopMetal1", 1500.280, 1750.000],
  ["TopMetal1", 1500.280, 1850.000],
  ["TopMetal1", 1575.880, 50.000],
  ["TopMetal1", 1575.880, 150.000],
  ["TopMetal1", 1575.880, 250.000],
  ["TopMetal1", 1575.880, 350.000],
  ["TopMetal1", 1575.880, 450.000],
  ["TopMetal1", 1575.880, 550.000],
  ["TopMetal1", 1575.880, 650.000],
  ["TopMetal1", 1575.880, 750.000],
  ["TopMetal1", 1575.880, 850.000],
  ["TopMetal1", 1575.880, 950.000],
  ["TopMetal1", 1575.880, 1050.000],
  ["TopMetal1", 1575.880, 1150.000],
  ["TopMetal1", 1575.880, 1250.000],
  ["TopMetal1", 1575.880, 1350.000],
  ["TopMetal1", 1575.880, 1450.000],
  ["TopMetal1", 1575.880, 1550.000],
  ["TopMetal1", 1575.880, 1650.000],
  ["TopMetal1", 1575.880, 1750.000],
  ["TopMetal1", 1575.880, 1850.000],
  ["TopMetal1", 1651.480, 50.000],
  ["TopMetal1", 1651.480, 150.000],
  ["TopMetal1", 1651.480, 250.000],
  ["TopMetal1", 1651.480, 350.000],
  ["TopMetal1", 1651.480, 450.000],
  ["TopMetal1", 1651.480, 550.000],
  ["TopMetal1", 1651.480, 650.000],
  ["TopMetal1", 1651.480, 750.000],
  ["TopMetal1", 1651.480, 850.000],
  ["TopMetal1", 1651.480, 950.000],
  ["TopMetal1", 1651.480, 1050.000],
  ["TopMetal1", 1651.480, 1150.000],
  ["TopMetal1", 1651.480, 1250.000],
  ["TopMetal1", 1651.480, 1350.000],
  ["TopMetal1", 1651.480, 1450.000],
  ["TopMetal1", 1651.480, 1550.000],
  ["TopMetal1", 1651.480, 1650.000],
  ["TopMetal1", 1651.480, 1750.000],
  ["TopMetal1", 1651.480, 1850.000],
  ["TopMetal1", 1727.080, 50.000],
  ["TopMetal1", 1727.080, 150.000],
  ["TopMetal1", 1727.080, 250.000],
  ["TopMetal1", 1727.080, 350.000],
  ["TopMetal1", 1727.080, 450.000],
  ["TopMetal1", 1727.080, 550.000],
  ["TopMetal1", 1727.080, 650.000],
  ["TopMetal1", 1727.080, 750.000],
  ["TopMetal1", 1727.080, 850.000],
  ["TopMetal1", 1727.080, 950.000],
  ["TopMetal1", 1727.080, 1050.000],
  ["TopMetal1", 1727.080, 1150.000],
  ["TopMetal1", 1727.080, 1250.000],
  ["TopMetal1", 1727.080, 1350.000],
  ["TopMetal1", 1727.080, 1450.000],
  ["TopMetal1", 1727.080, 1550.000],
  ["TopMetal1", 1727.080, 1650.000],
  ["TopMetal1", 1727.080, 1750.000],
  ["TopMetal1", 1727.080, 1850.000],
  ["TopMetal1", 1802.680, 50.000],
  ["TopMetal1", 1802.680, 150.000],
  ["TopMetal1", 1802.680, 250.000],
  ["TopMetal1", 1802.680, 350.000],
  ["TopMetal1", 1802.680, 450.000],
  ["TopMetal1", 1802.680, 550.000],
  ["TopMetal1", 1802.680, 650.000],
  ["TopMetal1", 1802.680, 750.000],
  ["TopMetal1", 1802.680, 850.000],
  ["TopMetal1", 1802.680, 950.000],
  ["TopMetal1", 1802.680, 1050.000],
  ["TopMetal1", 1802.680, 1150.000],
  ["TopMetal1", 1802.680, 1250.000],
  ["TopMetal1", 1802.680, 1350.000],
  ["TopMetal1", 1802.680, 1450.000],
  ["TopMetal1", 1802.680, 1550.000],
  ["TopMetal1", 1802.680, 1650.000],
  ["TopMetal1", 1802.680, 1750.000],
  ["TopMetal1", 1802.680, 1850.000],
  ["TopMetal1", 1878.280, 50.000],
  ["TopMetal1", 1878.280, 150.000],
  ["TopMetal1", 1878.280, 250.000],
  ["TopMetal1", 1878.280, 350.000],
  ["TopMetal1", 1878.280, 450.000],
  ["TopMetal1", 1878.280, 550.000],
  ["TopMetal1", 1878.280, 650.000],
  ["TopMetal1", 1878.280, 750.000],
  ["TopMetal1", 1878.280, 850.000],
  ["TopMetal1", 1878.280, 950.000],
  ["TopMetal1", 1878.280, 1050.000],
  ["TopMetal1", 1878.280, 1150.000],
  ["TopMetal1", 1878.280, 1250.000],
  ["TopMetal1", 1878.280, 1350.000],
  ["TopMetal1", 1878.280, 1450.000],
  ["TopMetal1", 1878.280, 1550.000],
  ["TopMetal1", 1878.280, 1650.000],
  ["TopMetal1", 1878.280, 1750.000],
  ["TopMetal1", 1878.280, 1850.000],
  ["TopMetal1", 1953.880, 50.000],
  ["TopMetal1", 1953.880, 150.000],
  ["TopMetal1", 1953.880, 250.000],
  ["TopMetal1", 1953.880, 350.000],
  ["TopMetal1", 1953.880, 450.000],
  ["TopMetal1", 1953.880, 550.000],
  ["TopMetal1", 1953.880, 650.000],
  ["TopMetal1", 1953.880, 750.000],
  ["TopMetal1", 1953.880, 850.000],
  ["TopMetal1", 1953.880, 950.000],
  ["TopMetal1", 1953.880, 1050.000],
  ["TopMetal1", 1953.880, 1150.000],
  ["TopMetal1", 1953.880, 1250.000],
  ["TopMetal1", 1953.880, 1350.000],
  ["TopMetal1", 1953.880, 1450.000],
  ["TopMetal1", 1953.880, 1550.000],
  ["TopMetal1", 1953.880, 1650.000],
  ["TopMetal1", 1953.880, 1750.000],
  ["TopMetal1", 1953.880, 1850.000],
  ["TopMetal1", 2029.480, 50.000],
  ["TopMetal1", 2029.480, 150.000],
  ["TopMetal1", 2029.480, 250.000],
  ["TopMetal1", 2029.480, 350.000],
  ["TopMetal1", 2029.480, 450.000],
  ["TopMetal1", 2029.480, 550.000],
  ["TopMetal1", 2029.480, 650.000],
  ["TopMetal1", 2029.480, 750.000],
  ["TopMetal1", 2029.480, 850.000],
  ["TopMetal1", 2029.480, 950.000],
  ["TopMetal1", 2029.480, 1050.000],
  ["TopMetal1", 2029.480, 1150.000],
  ["TopMetal1", 2029.480, 1250.000],
  ["TopMetal1", 2029.480, 1350.000],
  ["TopMetal1", 2029.480, 1450.000],
  ["TopMetal1", 2029.480, 1550.000],
  ["TopMetal1", 2029.480, 1650.000],
  ["TopMetal1", 2029.480, 1750.000],
  ["TopMetal1", 2029.480, 1850.000],
  ["TopMetal1", 2105.080, 50.000],
  ["TopMetal1", 2105.080, 150.000],
  ["TopMetal1", 2105.080, 250.000],
  ["TopMetal1", 2105.080, 350.000],
  ["TopMetal1", 2105.080, 450.000],
  ["TopMetal1", 2105.080, 550.000],
  ["TopMetal1", 2105.080, 650.000],
  ["TopMetal1", 2105.080, 750.000],
  ["TopMetal1", 2105.080, 850.000],
  ["TopMetal1", 2105.080, 950.000],
  ["TopMetal1", 2105.080, 1050.000],
  ["TopMetal1", 2105.080, 1150.000],
  ["TopMetal1", 2105.080, 1250.000],
  ["TopMetal1", 2105.080, 1350.000],
  ["TopMetal1", 2105.080, 1450.000],
  ["TopMetal1", 2105.080, 1550.000],
  ["TopMetal1", 2105.080, 1650.000],
  ["TopMetal1", 2105.080, 1750.000],
  ["TopMetal1", 2105.080, 1850.000],
  ["TopMetal1", 2180.680, 50.000],
  ["TopMetal1", 2180.680, 150.000],
  ["TopMetal1", 2180.680, 250.000],
  ["TopMetal1", 2180.680, 350.000],
  ["TopMetal1", 2180.680, 450.000],
  ["TopMetal1", 2180.680, 550.000],
  ["TopMetal1", 2180.680, 650.000],
  ["TopMetal1", 2180.680, 750.000],
  ["TopMetal1", 2180.680, 850.000],
  ["TopMetal1", 2180.680, 950.000],
  ["TopMetal1", 2180.680, 1050.000],
  ["TopMetal1", 2180.680, 1150.000],
  ["TopMetal1", 2180.680, 1250.000],
  ["TopMetal1", 2180.680, 1350.000],
  ["TopMetal1", 2180.680, 1450.000],
  ["TopMetal1", 2180.680, 1550.000],
  ["TopMetal1", 2180.680, 1650.000],
  ["TopMetal1", 2180.680, 1750.000],
  ["TopMetal1", 2180.680, 1850.000],
  ["TopMetal1", 2256.280, 50.000],
  ["TopMetal1", 2256.280, 150.000],
  ["TopMetal1", 2256.280, 250.000],
  ["TopMetal1", 2256.280, 350.000],
  ["TopMetal1", 2256.280, 450.000],
  ["TopMetal1", 2256.280, 550.000],
  ["TopMetal1", 2256.280, 650.000],
  ["TopMetal1", 2256.280, 750.000],
  ["TopMetal1", 2256.280, 850.000],
  ["TopMetal1", 2256.280, 950.000],
  ["TopMetal1", 2256.280, 1050.000],
  ["TopMetal1", 2256.280, 1150.000],
  ["TopMetal1", 2256.280, 1250.000],
  ["TopMetal1", 2256.280, 1350.000],
  ["TopMetal1", 2256.280, 1450.000],
  ["TopMetal1", 2256.280, 1550.000],
  ["TopMetal1", 2256.280, 1650.000],
  ["TopMetal1", 2256.280, 1750.000],
  ["TopMetal1", 2256.280, 1850.000],
  ["TopMetal1", 2331.880, 50.000],
  ["TopMetal1", 2331.880, 150.000],
  ["TopMetal1", 2331.880, 250.000],
  ["TopMetal1", 2331.880, 350.000],
  ["TopMetal1", 2331.880, 450.000],
  ["TopMetal1", 2331.880, 550.000],
  ["TopMetal1", 2331.880, 650.000],
  ["TopMetal1", 2331.880, 750.000],
  ["TopMetal1", 2331.880, 850.000],
  ["TopMetal1", 2331.880, 950.000],
  ["TopMetal1", 2331.880, 1050.000],
  ["TopMetal1", 2331.880, 1150.000],
  ["TopMetal1", 2331.880, 1250.000],
  ["TopMetal1", 2331.880, 1350.000],
  ["TopMetal1", 2331.880, 1450.000],
  ["TopMetal1", 2331.880, 1550.000],
  ["TopMetal1", 2331.880, 1650.000],
  ["TopMetal1", 2331.880, 1750.000],
  ["TopMetal1", 2331.880, 1850.000],
  ["TopMetal1", 2407.480, 50.000],
  ["TopMetal1", 2407.480, 150.000],
  ["TopMetal1", 2407.480, 250.000],
  ["TopMetal1", 2407.480, 350.000],
  ["TopMetal1", 2407.480, 450.000],
  ["TopMetal1", 2407.480, 550.000],
  ["TopMetal1", 2407.480, 650.000],
  ["TopMetal1", 2407.480, 750.000],
  ["TopMetal1", 2407.480, 850.000],
  ["TopMetal1", 2407.480, 950.000],
  ["TopMetal1", 2407.480, 1050.000],
  ["TopMetal1", 2407.480, 1150.000],
  ["TopMetal1", 2407.480, 1250.000],
  ["TopMetal1", 2407.480, 1350.000],
  ["TopMetal1", 2407.480, 1450.000],
  ["TopMetal1", 2407.480, 1550.000],
  ["TopMetal1", 2407.480, 1650.000],
  ["TopMetal1", 2407.480, 1750.000],
  ["TopMetal1", 2407.480, 1850.000],
  ["TopMetal1", 2483.080, 50.000],
  ["TopMetal1", 2483.080, 150.000],
  ["TopMetal1", 2483.080, 250.000],
  ["TopMetal1", 2483.080, 350.000],
  ["TopMetal1", 2483.080, 450.000],
  ["TopMetal1", 2483.080, 550.000],
  ["TopMetal1", 2483.080, 650.000],
  ["TopMetal1", 2483.080, 750.000],
  ["TopMetal1", 2483.080, 850.000],
  ["TopMetal1", 2483.080, 950.000],
  ["TopMetal1", 2483.080, 1050.000],
  ["TopMetal1", 2483.080, 1150.000],
  ["TopMetal1", 2483.080, 1250.000],
  ["TopMetal1", 2483.080, 1350.000],
  ["TopMetal1", 2483.080, 1450.000],
  ["TopMetal1", 2483.080, 1550.000],
  ["TopMetal1", 2483.080, 1650.000],
  ["TopMetal1", 2483.080, 1750.000],
  ["TopMetal1", 2483.080, 1850.000],
  ["TopMetal1", 2558.680, 50.000],
  ["TopMetal1", 2558.680, 150.000],
  ["TopMetal1", 2558.680, 250.000],
  ["TopMetal1", 2558.680, 350.000],
  ["TopMetal1", 2558.680, 450.000],
  ["TopMetal1", 2558.680, 550.000],
  ["TopMetal1", 2558.680, 650.000],
  ["TopMetal1", 2558.680, 750.000],
  ["TopMetal1", 2558.680, 850.000],
  ["TopMetal1", 2558.680, 950.000],
  ["TopMetal1", 2558.680, 1050.000],
  ["TopMetal1", 2558.680, 1150.000],
  ["TopMetal1", 2558.680, 1250.000],
  ["TopMetal1", 2558.680, 1350.000],
  ["TopMetal1", 2558.680, 1450.000],
  ["TopMetal1", 2558.680, 1550.000],
  ["TopMetal1", 2558.680, 1650.000],
  ["TopMetal1", 2558.680, 1750.000],
  ["TopMetal1", 2558.680, 1850.000],
  ["TopMetal1", 2634.280, 50.000],
  ["TopMetal1", 2634.280, 150.000],
  ["TopMetal1", 2634.280, 250.000],
  ["TopMetal1", 2634.280, 350.000],
  ["TopMetal1", 2634.280, 450.000],
  ["TopMetal1", 2634.280, 550.000],
  ["TopMetal1", 2634.280, 650.000],
  ["TopMetal1", 2634.280, 750.000],
  ["TopMetal1", 2634.280, 850.000],
  ["TopMetal1", 2634.280, 950.000],
  ["TopMetal1", 2634.280, 1050.000],
  ["TopMetal1", 2634.280, 1150.000],
  ["TopMetal1", 2634.280, 1250.000],
  ["TopMetal1", 2634.280, 1350.000],
  ["TopMetal1", 2634.280, 1450.000],
  ["TopMetal1", 2634.280, 1550.000],
  ["TopMetal1", 2634.280, 1650.000],
  ["TopMetal1", 2634.280, 1750.000],
  ["TopMetal1", 2634.280, 1850.000],
  ["TopMetal1", 2709.880, 50.000],
  ["TopMetal1", 2709.880, 150.000],
  ["TopMetal1", 2709.880, 250.000],
  ["TopMetal1", 2709.880, 350.000],
  ["TopMetal1", 2709.880, 450.000],
  ["TopMetal1", 2709.880, 550.000],
  ["TopMetal1", 2709.880, 650.000],
  ["TopMetal1", 2709.880, 750.000],
  ["TopMetal1", 2709.880, 850.000],
  ["TopMetal1", 2709.880, 950.000],
  ["TopMetal1", 2709.880, 1050.000],
  ["TopMetal1", 2709.880, 1150.000],
  ["TopMetal1", 2709.880, 1250.000],
  ["TopMetal1", 2709.880, 1350.000],
  ["TopMetal1", 2709.880, 1450.000],
  ["TopMetal1", 2709.880, 1550.000],
  ["TopMetal1", 2709.880, 1650.000],
  ["TopMetal1", 2709.880, 1750.000],
  ["TopMetal1", 2709.880, 1850.000],
]
sources.VSS = [
  ["TopMetal1", 26.080, 100.000],
  ["TopMetal1", 26.080, 200.000],
  ["TopMetal1", 26.080, 300.000],
  ["TopMetal1", 26.080, 400.000],
  ["TopMetal1", 26.080, 500.000],
  ["TopMetal1", 26.080, 600.000],
  ["TopMetal1", 26.080, 700.000],
  ["TopMetal1", 26.080, 800.000],
  ["TopMetal1", 26.080, 900.000],
  ["TopMetal1", 26.080, 1000.000],
  ["TopMetal1", 26.080, 1100.000],
  ["TopMetal1", 26.080, 1200.000],
  ["TopMetal1", 26.080, 1300.000],
  ["TopMetal1", 26.080, 1400.000],
  ["TopMetal1", 26.080, 1500.000],
  ["TopMetal1", 26.080, 1600.000],
  ["TopMetal1", 26.080, 1700.000],
  ["TopMetal1", 26.080, 1800.000],
  ["TopMetal1", 101.680, 100.000],
  ["TopMetal1", 101.680, 200.000],
  ["TopMetal1", 101.680, 300.000],
  ["TopMetal1", 101.680, 400.000],
  ["TopMetal1", 101.680, 500.000],
  ["TopMetal1", 101.680, 600.000],
  ["TopMetal1", 101.680, 700.000],
  ["TopMetal1", 101.680, 800.000],
  ["TopMetal1", 101.680, 900.000],
  ["TopMetal1", 101.680, 1000.000],
  ["TopMetal1", 101.680, 1100.000],
  ["TopMetal1", 101.680, 1200.000],
  ["TopMetal1", 101.680, 1300.000],
  ["TopMetal1", 101.680, 1400.000],
  ["TopMetal1", 101.680, 1500.000],
  ["TopMetal1", 101.680, 1600.000],
  ["TopMetal1", 101.680, 1700.000],
  ["TopMetal1", 101.680, 1800.000],
  ["TopMetal1", 177.280, 100.000],
  ["TopMetal1", 177.280, 200.000],
  ["TopMetal1", 177.280, 300.000],
  ["TopMetal1", 177.280, 400.000],
  ["TopMetal1", 177.280, 500.000],
  ["TopMetal1", 177.280, 600.000],
  ["TopMetal1", 177.280, 700.000],
  ["TopMetal1", 177.280, 800.000],
  ["TopMetal1", 177.280, 900.000],
  ["TopMetal1", 177.280, 1000.000],
  ["TopMetal1", 177.280, 1100.000],
  ["TopMetal1", 177.280, 1200.000],
  ["TopMetal1", 177.280, 1300.000],
  ["TopMetal1", 177.280, 1400.000],
  ["TopMetal1", 177.280, 1500.000],
  ["TopMetal1", 177.280, 1600.000],
  ["TopMetal1", 177.280, 1700.000],
  ["TopMetal1", 177.280, 1800.000],
  ["TopMetal1", 252.880, 100.000],
  ["TopMetal1", 252.880, 200.000],
  ["TopMetal1", 252.880, 300.000],
  ["TopMetal1", 252.880, 400.000],
  ["TopMetal1", 252.880, 500.000],
  ["TopMetal1", 252.880, 600.000],
  ["TopMetal1", 252.880, 700.000],
  ["TopMetal1", 252.880, 800.000],
  ["TopMetal1", 252.880, 900.000],
  ["TopMetal1", 252.880, 1000.000],
  ["TopMetal1", 252.880, 1100.000],
  ["TopMetal1", 252.880, 1200.000],
  ["TopMetal1", 252.880, 1300.000],
  ["TopMetal1", 252.880, 1400.000],
  ["TopMetal1", 252.880, 1500.000],
  ["TopMetal1", 252.880, 1600.000],
  ["TopMetal1", 252.880, 1700.000],
  ["TopMetal1", 252.880, 1800.000],
  ["TopMetal1", 328.480, 100.000],
  ["TopMetal1", 328.480, 200.000],
  ["TopMetal1", 328.480, 300.000],
  ["TopMetal1", 328.480, 400.000],
  ["TopMetal1", 328.480, 500.000],
  ["TopMetal1", 328.480, 600.000],
  ["TopMetal1", 328.480, 700.000],
  ["TopMetal1", 328.480, 800.000],
  ["TopMetal1", 328.480, 900.000],
  ["TopMetal1", 328.480, 1000.000],
  ["TopMetal1", 328.480, 1100.000],
  ["TopMetal1", 328.480, 1200.000],
  ["TopMetal1", 328.480, 1300.000],
  ["TopMetal1", 328.480, 1400.000],
  ["TopMetal1", 328.480, 1500.000],
  ["TopMetal1", 328.480, 1600.000],
  ["TopMetal1", 328.480, 1700.000],
  ["TopMetal1", 328.480, 1800.000],
  ["TopMetal1", 404.080, 100.000],
  ["TopMetal1", 404.080, 200.000],
  ["TopMetal1", 404.080, 300.000],
  ["TopMetal1", 404.080, 400.000],
  ["TopMetal1", 404.080, 500.000],
  ["TopMetal1", 404.080, 600.000],
  ["TopMetal1", 404.080, 700.000],
  ["TopMetal1", 404.080, 800.000],
  ["TopMetal1", 404.080, 900.000],
  ["TopMetal1", 404.080, 1000.000],
  ["TopMetal1", 404.080, 1100.000],
  ["TopMetal1", 404.080, 1200.000],
  ["TopMetal1", 404.080, 1300.000],
  ["TopMetal1", 404.080, 1400.000],
  ["TopMetal1", 404.080, 1500.000],
  ["TopMetal1", 404.080, 1600.000],
  ["TopMetal1", 404.080, 1700.000],
  ["TopMetal1", 404.080, 1800.000],
  ["TopMetal1", 479.680, 100.000],
  ["TopMetal1", 479.680, 200.000],
  ["TopMetal1", 479.680, 300.000],
  ["TopMetal1", 479.680, 400.000],
  ["TopMetal1", 479.680, 500.000],
  ["TopMetal1", 479.680, 600.000],
  ["TopMetal1", 479.680, 700.000],
  ["TopMetal1", 479.680, 800.000],
  ["TopMetal1", 479.680, 900.000],
  ["TopMetal1", 479.680, 1000.000],
  ["TopMetal1", 479.680, 1100.000],
  ["TopMetal1", 479.680, 1200.000],
  ["TopMetal1", 479.680, 1300.000],
  ["TopMetal1", 479.680, 1400.000],
  ["TopMetal1", 479.680, 1500.000],
  ["TopMetal1", 479.680, 1600.000],
  ["TopMetal1", 479.680, 1700.000],
  ["TopMetal1", 479.680, 1800.000],
  ["TopMetal1", 555.280, 100.000],
  ["TopMetal1", 555.280, 200.000],
  ["TopMetal1", 555.280, 300.000],
  ["TopMetal1", 555.280, 400.000],
  ["TopMetal1", 555.280, 500.000],
  ["TopMetal1", 555.280, 600.000],
  ["TopMetal1", 555.280, 700.000],
  ["TopMetal1", 555.280, 800.000],
  ["TopMetal1", 555.280, 900.000],
  ["TopMetal1", 555.280, 1000.000],
  ["TopMetal1", 555.280, 1100.000],
  ["TopMetal1", 555.280, 1200.000],
  ["TopMetal1", 555.280, 1300.000],
  ["TopMetal1", 555.280, 1400.000],
  ["TopMetal1", 555.280, 1500.000],
  ["TopMetal1", 555.280, 1600.000],
  ["TopMetal1", 555.280, 1700.000],
  ["TopMetal1", 555.280, 1800.000],
  ["TopMetal1", 630.880, 100.000],
  ["TopMetal1", 630.880, 200.000],
  ["TopMetal1", 630.880, 300.000],
  ["TopMetal1", 630.880, 400.000],
  ["TopMetal1", 630.880, 500.000],
  ["TopMetal1", 630.880, 600.000],
  ["TopMetal1", 630.880, 700.000],
  ["TopMetal1", 630.880, 800.000],
  ["TopMetal1", 630.880, 900.000],
  ["TopMetal1", 630.880, 1000.000],
  ["TopMetal1", 630.880, 1100.000],
  ["TopMetal1", 630.880, 1200.000],
  ["TopMetal1", 630.880, 1300.000],
  ["TopMetal1", 630.880, 1400.000],
  ["TopMetal1", 630.880, 1500.000],
  ["TopMetal1", 630.880, 1600.000],
  ["TopMetal1", 630.880, 1700.000],
  ["TopMetal1", 630.880, 1800.000],
  ["TopMetal1", 706.480, 100.000],
  ["TopMetal1", 706.480, 200.000],
  ["TopMetal1", 706.480, 300.000],
  ["TopMetal1", 706.480, 400.000],
  ["TopMetal1", 706.480, 500.000],
  ["TopMetal1", 706.480, 600.000],
  ["TopMetal1", 706.480, 700.000],
  ["TopMetal1", 706.480, 800.000],
  ["TopMetal1", 706.480, 900.000],
  ["TopMetal1", 706.480, 1000.000],
  ["TopMetal1", 706.480, 1100.000],
  ["TopMetal1", 706.480, 1200.000],
  ["TopMetal1", 706.480, 1300.000],
  ["TopMetal1", 706.480, 1400.000],
  ["TopMetal1", 706.480, 1500.000],
  ["TopMetal1", 706.480, 1600.000],
  ["TopMetal1", 706.480, 1700.000],
  ["TopMetal1", 706.480, 1800.000],
  ["TopMetal1", 782.080, 100.000],
  ["TopMetal1", 782.080, 200.000],
  ["TopMetal1", 782.080, 300.000],
  ["TopMetal1", 782.080, 400.000],
  ["TopMetal1", 782.080, 500.000],
  ["TopMetal1", 782.080, 600.000],
  ["TopMetal1", 782.080, 700.000],
  ["TopMetal1", 782.080, 800.000],
  ["TopMetal1", 782.080, 900.000],
  ["TopMetal1", 782.080, 1000.000],
  ["TopMetal1", 782.080, 1100.000],
  ["TopMetal1", 782.080, 1200.000],
  ["TopMetal1", 782.080, 1300.000],
  ["TopMetal1", 782.080, 1400.000],
  ["TopMetal1", 782.080, 1500.000],
  ["TopMetal1", 782.080, 1600.000],
  ["TopMetal1", 782.080, 1700.000],
  ["TopMetal1", 782.080, 1800.000],
  ["TopMetal1", 857.680, 100.000],
  ["TopMetal1", 857.680, 200.000],
  ["TopMetal1", 857.680, 300.000],
  ["TopMetal1", 857.680, 400.000],
  ["TopMetal1", 857.680, 500.000],
  ["TopMetal1", 857.680, 600.000],
  ["TopMetal1", 857.680, 700.000],
  ["TopMetal1", 857.680, 800.000],
  ["TopMetal1", 857.680, 900.000],
  ["TopMetal1", 857.680, 1000.000],
  ["TopMetal1", 857.680, 1100.000],
  ["TopMetal1", 857.680, 1200.000],
  ["TopMetal1", 857.680, 1300.000],
  ["TopMetal1", 857.680, 1400.000],
  ["TopMetal1", 857.680, 1500.000],
  ["TopMetal1", 857.680, 1600.000],
  ["TopMetal1", 857.680, 1700.000],
  ["TopMetal1", 857.680, 1800.000],
  ["TopMetal1", 933.280, 100.000],
  ["TopMetal1", 933.280, 200.000],
  ["TopMetal1", 933.280, 300.000],
  ["TopMetal1", 933.280, 400.000],
  ["TopMetal1", 933.280, 500.000],
  ["TopMetal1", 933.280, 600.000],
  ["TopMetal1", 933.280, 700.000],
  ["TopMetal1", 933.280, 800.000],
  ["TopMetal1", 933.280, 900.000],
  ["TopMetal1", 933.280, 1000.000],
  ["TopMetal1", 933.280, 1100.000],
  ["TopMetal1", 933.280, 1200.000],
  ["TopMetal1", 933.280, 1300.000],
  ["TopMetal1", 933.280, 1400.000],
  ["TopMetal1", 933.280, 1500.000],
  ["TopMetal1", 933.280, 1600.000],
  ["TopMetal1", 933.280, 1700.000],
  ["TopMetal1", 933.280, 1800.000],
  ["TopMetal1", 1008.880, 100.000],
  ["TopMetal1", 1008.880, 200.000],
  ["TopMetal1", 1008.880, 300.000],
  ["TopMetal1", 1008.880, 400.000],
  ["TopMetal1", 1008.880, 500.000],
  ["TopMetal1", 1008.880, 600.000],
  ["TopMetal1", 1008.880, 700.000],
  ["TopMetal1", 1008.880, 800.000],
  ["TopMetal1", 1008.880, 900.000],
  ["TopMetal1", 1008.880, 1000.000],
  ["TopMetal1", 1008.880, 1100.000],
  ["TopMetal1", 1008.880, 1200.000],
  ["TopMetal1", 1008.880, 1300.000],
  ["TopMetal1", 1008.880, 1400.000],
  ["TopMetal1", 1008.880, 1500.000],
  ["TopMetal1", 1008.880, 1600.000],
  ["TopMetal1", 1008.880, 1700.000],
  ["TopMetal1", 1008.880, 1800.000],
  ["TopMetal1", 1084.480, 100.000],
  ["TopMetal1", 1084.480, 200.000],
  ["TopMetal1", 1084.480, 300.000],
  ["TopMetal1", 1084.480, 400.000],
  ["TopMetal1", 1084.480, 500.000],
  ["TopMetal1", 1084.480, 600.000],
  ["TopMetal1", 1084.480, 700.000],
  ["TopMetal1", 1084.480, 800.000],
  ["TopMetal1", 1084.480, 900.000],
  ["TopMetal1", 1084.480, 1000.000],
  ["TopMetal1", 1084.480, 1100.000],
  ["TopMetal1", 1084.480, 1200.000],
  ["TopMetal1", 1084.480, 1300.000],
  ["TopMetal1", 1084.480, 1400.000],
  ["TopMetal1", 1084.480, 1500.000],
  ["TopMetal1", 1084.480, 1600.000],
  ["TopMetal1", 1084.480, 1700.000],
  ["TopMetal1", 1084.480, 1800.000],
  ["TopMetal1", 1160.080, 100.000],
  ["TopMetal1", 1160.080, 200.000],
  ["TopMetal1", 1160.080, 300.000],
  ["TopMetal1", 1160.080, 400.000],
  ["TopMetal1", 1160.080, 500.000],
  ["TopMetal1", 1160.080, 600.000],
  ["TopMetal1", 1160.080, 700.000],
  ["TopMetal1", 1160.080, 800.000],
  ["TopMetal1", 1160.080, 900.000],
  ["TopMetal1", 1160.080, 1000.000],
  ["TopMetal1", 1160.080, 1100.000],
  ["TopMetal1", 1160.080, 1200.000],
  ["TopMetal1", 1160.080, 1300.000],
  ["TopMetal1", 1160.080, 1400.000],
  ["TopMetal1", 1160.080, 1500.000],
  ["TopMetal1", 1160.080, 1600.000],
  ["TopMetal1", 1160.080, 1700.000],
  ["TopMetal1", 1160.080, 1800.000],
  ["TopMetal1", 1235.680, 100.000],
  ["TopMetal1", 1235.680, 200.000],
  ["TopMetal1", 1235.680, 300.000],
  ["TopMetal1", 1235.680, 400.000],
  ["TopMetal1", 1235.680, 500.000],
  ["TopMetal1", 1235.680, 600.000],
  ["TopMetal1", 1235.680, 700.000],
  ["TopMetal1", 1235.680, 800.000],
  ["TopMetal1", 1235.680, 900.000],
  ["TopMetal1", 1235.680, 1000.000],
  ["TopMetal1", 1235.680, 1100.000],
  ["TopMetal1", 1235.680, 1200.000],
  ["TopMetal1", 1235.680, 1300.000],
  ["TopMetal1", 1235.680, 1400.000],
  ["TopMetal1", 1235.680, 1500.000],
  ["TopMetal1", 1235.680, 1600.000],
  ["TopMetal1", 1235.680, 1700.000],
  ["TopMetal1", 1235.680, 1800.000],
  ["TopMetal1", 1311.280, 100.000],
  ["TopMetal1", 1311.280, 200.000],
  ["TopMetal1", 1311.280, 300.000],
  ["TopMetal1", 1311.280, 400.000],
  ["TopMetal1", 1311.280, 500.000],
  ["TopMetal1", 1311.280, 600.000],
  ["TopMetal1", 1311.280, 700.000],
  ["TopMetal1", 1311.280, 800.000],
  ["TopMetal1", 1311.280, 900.000],
  ["TopMetal1", 1311.280, 1000.000],
  ["TopMetal1", 1311.280, 1100.000],
  ["TopMetal1", 1311.280, 1200.000],
  ["TopMetal1", 1311.280, 1300.000],
  ["TopMetal1", 1311.280, 1400.000],
  ["TopMetal1", 1311.280, 1500.000],
  ["TopMetal1", 1311.280, 1600.000],
  ["TopMetal1", 1311.280, 1700.000],
  ["TopMetal1", 1311.280, 1800.000],
  ["TopMetal1", 1386.880, 100.000],
  ["TopMetal1", 1386.880, 200.000],
  ["TopMetal1", 1386.880, 300.000],
  ["TopMetal1", 1386.880, 400.000],
  ["TopMetal1", 1386.880, 500.000],
  ["TopMetal1", 1386.880, 600.000],
  ["TopMetal1", 1386.880, 700.000],
  ["TopMetal1", 1386.880, 800.000],
  ["TopMetal1", 1386.880, 900.000],
  ["TopMetal1", 1386.880, 1000.000],
  ["TopMetal1", 1386.880, 1100.000],
  ["TopMetal1", 1386.880, 1200.000],
  ["TopMetal1", 1386.880, 1300.000],
  ["TopMetal1", 1386.880, 1400.000],
  ["TopMetal1", 1386.880, 1500.000],
  ["TopMetal1", 1386.880, 1600.000],
  ["TopMetal1", 1386.880, 1700.000],
  ["TopMetal1", 1386.880, 1800.000],
  ["TopMetal1", 1462.480, 100.000],
  ["TopMetal1", 1462.480, 200.000],
  ["TopMetal1", 1462.480, 300.000],
  ["TopMetal1", 1462.480, 400.000],
  ["TopMetal1", 1462.480, 500.000],
  ["TopMetal1", 1462.480, 600.000],
  ["TopMetal1", 1462.480, 700.000],
  ["TopMetal1", 1462.480, 800.000],
  ["TopMetal1", 1462.480, 900.000],
  ["TopMetal1", 1462.480, 1000.000],
  ["TopMetal1", 1462.480, 1100.000],
  ["TopMetal1", 1462.480, 1200.000],
  ["TopMetal1", 1462.480, 1300.000],
  ["TopMetal1", 1462.480, 1400.000],
  ["TopMetal1", 1462.480, 1500.000],
  ["TopMetal1", 1462.480, 1600.000],
  ["TopMetal1", 1462.480, 1700.000],
  ["TopMetal1", 1462.480, 1800.000],
  ["TopMetal1", 1538.080, 100.000],
  ["TopMetal1", 1538.080, 200.000],
  ["TopMetal1", 1538.080, 300.000],
  ["TopMetal1", 1538.080, 400.000],
  ["TopMetal1", 1538.080, 500.000],
  ["TopMetal1", 1538.080, 600.000],
  ["TopMetal1", 1538.080, 700.000],
  ["TopMetal1", 1538.080, 800.000],
  ["TopMetal1", 1538.080, 900.000],
  ["TopMetal1", 1538.080, 1000.000],
  ["TopMetal1", 1538.080, 1100.000],
  ["TopMetal1", 1538.080, 1200.000],
  ["TopMetal1", 1538.080, 1300.000],
  ["TopMetal1", 1538.080, 1400.000],
  ["TopMetal1", 1538.080, 1500.000],
  ["TopMetal1", 1538.080, 1600.000],
  ["TopMetal1", 1538.080, 1700.000],
  ["TopMetal1", 1538.080, 1800.000],
  ["TopMetal1", 1613.680, 100.000],
  ["TopMetal1", 1613.680, 200.000],
  ["TopMetal1", 1613.680, 300.000],
  ["TopMetal1", 1613.680, 400.000],
  ["TopMetal1", 1613.680, 500.000],
  ["TopMetal1", 1613.680, 600.000],
  ["TopMetal1", 1613.680, 700.000],
  ["TopMetal1", 1613.680, 800.000],
  ["TopMetal1", 1613.680, 900.000],
  ["TopMetal1", 1613.680, 1000.000],
  ["TopMetal1", 1613.680, 1100.000],
  ["TopMetal1", 1613.680, 1200.000],
  ["TopMetal1", 1613.680, 1300.000],
  ["TopMetal1", 1613.680, 1400.000],
  ["TopMetal1", 1613.680, 1500.000],
  ["TopMetal1", 1613.680, 1600.000],
  ["TopMetal1", 1613.680, 1700.000],
  ["TopMetal1", 1613.680, 1800.000],
  ["TopMetal1", 1689.280, 100.000],
  ["TopMetal1", 1689.280, 200.000],
  ["TopMetal1", 1689.280, 300.000],
  ["TopMetal1", 1689.280, 400.000],
  ["TopMetal1", 1689.280, 500.000],
  ["TopMetal1", 1689.280, 600.000],
  ["TopMetal1", 1689.280, 700.000],
  ["TopMetal1", 1689.280, 800.000],
  ["TopMetal1", 1689.280, 900.000],
  ["TopMetal1", 1689.280, 1000.000],
  ["TopMetal1", 1689.280, 1100.000],
  ["TopMetal1", 1689.280, 1200.000],
  ["TopMetal1", 1689.280, 1300.000],
  ["TopMetal1", 1689.280, 1400.000],
  ["TopMetal1", 1689.280, 1500.000],
  ["TopMetal1", 1689.280, 1600.000],
  ["TopMetal1", 1689.280, 1700.000],
  ["TopMetal1", 1689.280, 1800.000],
  ["TopMetal1", 1764.880, 100.000],
  ["TopMetal1", 1764.880, 200.000],
  ["TopMetal1", 1764.880, 300.000],
  ["TopMetal1", 1764.880, 400.000],
  ["TopMetal1", 1764.880, 500.000],
  ["TopMetal1", 1764.880, 600.000],
  ["TopMetal1", 1764.880, 700.000],
  ["TopMetal1", 1764.880, 800.000],
  ["TopMetal1", 1764.880, 900.000],
  ["TopMetal1", 1764.880, 1000.000],
  ["TopMetal1", 1764.880, 1100.000],
  ["TopMetal1", 1764.880, 1200.000],
  ["TopMetal1", 1764.880, 1300.000],
  ["TopMetal1", 1764.880, 1400.000],
  ["TopMetal1", 1764.880, 1500.000],
  ["TopMetal1", 1764.880, 1600.000],
  ["TopMetal1", 1764.880, 1700.000],
  ["TopMetal1", 1764.880, 1800.000],
  ["TopMetal1", 1840.480, 100.000],
  ["TopMetal1", 1840.480, 200.000],
  ["TopMetal1", 1840.480, 300.000],
  ["TopMetal1", 1840.480, 400.000],
  ["TopMetal1", 1840.480, 500.000],
  ["TopMetal1", 1840.480, 600.000],
  ["TopMetal1", 1840.480, 700.000],
  ["TopMetal1", 1840.480, 800.000],
  ["TopMetal1", 1840.480, 900.000],
  ["TopMetal1", 1840.480, 1000.000],
  ["TopMetal1", 1840.480, 1100.000],
  ["TopMetal1", 1840.480, 1200.000],
  ["TopMetal1", 1840.480, 1300.000],
  ["TopMetal1", 1840.480, 1400.000],
  ["TopMetal1", 1840.480, 1500.000],
  ["TopMetal1", 1840.480, 1600.000],
  ["TopMetal1", 1840.480, 1700.000],
  ["TopMetal1", 1840.480, 1800.000],
  ["TopMetal1", 1916.080, 100.000],
  ["TopMetal1", 1916.080, 200.000],
  ["TopMetal1", 1916.080, 300.000],
  ["TopMetal1", 1916.080, 400.000],
  ["TopMetal1", 1916.080, 500.000],
  ["TopMetal1", 1916.080, 600.000],
  ["TopMetal1", 1916.080, 700.000],
  ["TopMetal1", 1916.080, 800.000],
  ["TopMetal1", 1916.080, 900.000],
  ["TopMetal1", 1916.080, 1000.000],
  ["TopMetal1", 1916.080, 1100.000],
  ["TopMetal1", 1916.080, 1200.000],
  ["TopMetal1", 1916.080, 1300.000],
  ["TopMetal1", 1916.080, 1400.000],
  ["TopMetal1", 1916.080, 1500.000],
  ["TopMetal1", 1916.080, 1600.000],
  ["TopMetal1", 1916.080, 1700.000],
  ["TopMetal1", 1916.080, 1800.000],
  ["TopMetal1", 1991.680, 100.000],
  ["TopMetal1", 1991.680, 200.000],
  ["TopMetal1", 1991.680, 300.000],
  ["TopMetal1", 1991.680, 400.000],
  ["TopMetal1", 1991.680, 500.000],
  ["TopMetal1", 1991.680, 600.000],
  ["TopMetal1", 1991.680, 700.000],
  ["TopMetal1", 1991.680, 800.000],
  ["TopMetal1", 1991.680, 900.000],
  ["TopMetal1", 1991.680, 1000.000],
  ["TopMetal1", 1991.680, 1100.000],
  ["TopMetal1", 1991.680, 1200.000],
  ["TopMetal1", 1991.680, 1300.000],
  ["TopMetal1", 1991.680, 1400.000],
  ["TopMetal1", 1991.680, 1500.000],
  ["TopMetal1", 1991.680, 1600.000],
  ["TopMetal1", 1991.680, 1700.000],
  ["TopMetal1", 1991.680, 1800.000],
  ["TopMetal1", 2067.280, 100.000],
  ["TopMetal1", 2067.280, 200.000],
  ["TopMetal1", 2067.280, 300.000],
  ["TopMetal1", 2067.280, 400.000],
  ["TopMetal1", 2067.280, 500.000],
  ["TopMetal1", 2067.280, 600.000],
  ["TopMetal1", 2067.280, 700.000],
  ["TopMetal1", 2067.280, 800.000],
  ["TopMetal1", 2067.280, 900.000],
  ["TopMetal1", 2067.280, 1000.000],
  ["TopMetal1", 2067.280, 1100.000],
  ["TopMetal1", 2067.280, 1200.000],
  ["TopMetal1", 2067.280, 1300.000],
  ["TopMetal1", 2067.280, 1400.000],
  ["TopMetal1", 2067.280, 1500.000],
  ["TopMetal1", 2067.280, 1600.000],
  ["TopMetal1", 2067.280, 1700.000],
  ["TopMetal1", 2067.280, 1800.000],
  ["TopMetal1", 2142.880, 100.000],
  ["TopMetal1", 2142.880, 200.000],
  ["TopMetal1", 2142.880, 300.000],
  ["TopMetal1", 2142.880, 400.000],
  ["TopMetal1", 2142.880, 500.000],
  ["TopMetal1", 2142.880, 600.000],
  ["TopMetal1", 2142.880, 700.000],
  ["TopMetal1", 2142.880, 800.000],
  ["TopMetal1", 2142.880, 900.000],
  ["TopMetal1", 2142.880, 1000.000],
  ["TopMetal1", 2142.880, 1100.000],
  ["TopMetal1", 2142.880, 1200.000],
  ["TopMetal1", 2142.880, 1300.000],
  ["TopMetal1", 2142.880, 1400.000],
  ["TopMetal1", 2142.880, 1500.000],
  ["TopMetal1", 2142.880, 1600.000],
  ["TopMetal1", 2142.880, 1700.000],
  ["TopMetal1", 2142.880, 1800.000],
  ["TopMetal1", 2218.480, 100.000],
  ["TopMetal1", 2218.480, 200.000],
  ["TopMetal1", 2218.480, 300.000],
  ["TopMetal1", 2218.480, 400.000],
  ["TopMetal1", 2218.480, 500.000],
  ["TopMetal1", 2218.480, 600.000],
  ["TopMetal1", 2218.480, 700.000],
  ["TopMetal1", 2218.480, 800.000],
  ["TopMetal1", 2218.480, 900.000],
  ["TopMetal1", 2218.480, 1000.000],
  ["TopMetal1", 2218.480, 1100.000],
  ["TopMetal1", 2218.480, 1200.000],
  ["TopMetal1", 2218.480, 1300.000],
  ["TopMetal1", 2218.480, 1400.000],
  ["TopMetal1", 2218.480, 1500.000],
  ["TopMetal1", 2218.480, 1600.000],
  ["TopMetal1", 2218.480, 1700.000],
  ["TopMetal1", 2218.480, 1800.000],
  ["TopMetal1", 2294.080, 100.000],
  ["TopMetal1", 2294.080, 200.000],
  ["TopMetal1", 2294.080, 300.000],
  ["TopMetal1", 2294.080, 400.000],
  ["TopMetal1", 2294.080, 500.000],
  ["TopMetal1", 2294.080, 600.000],
  ["TopMetal1", 2294.080, 700.000],
  ["TopMetal1", 2294.080, 800.000],
  ["TopMetal1", 2294.080, 900.000],
  ["TopMetal1", 2294.080, 1000.000],
  ["TopMetal1", 2294.080, 1100.000],
  ["TopMetal1", 2294.080, 1200.000],
  ["TopMetal1", 2294.080, 1300.000],
  ["TopMetal1", 2294.080, 1400.000],
  ["TopMetal1", 2294.080, 1500.000],
  ["TopMetal1", 2294.080, 1600.000],
  ["TopMetal1", 2294.080, 1700.000],
  ["TopMetal1", 2294.080, 1800.000],
  ["TopMetal1", 2369.680, 100.000],
  ["TopMetal1", 2369.680, 200.000],
  ["TopMetal1", 2369.680, 300.000],
  ["TopMetal1", 2369.680, 400.000],
  ["TopMetal1", 2369.680, 500.000],
  ["TopMetal1", 2369.680, 600.000],
  ["TopMetal1", 2369.680, 700.000],
  ["TopMetal1", 2369.680, 800.000],
  ["TopMetal1", 2369.680, 900.000],
  ["TopMetal1", 2369.680, 1000.000],
  ["TopMetal1", 2369.680, 1100.000],
  ["TopMetal1", 2369.680, 1200.000],
  ["TopMetal1", 2369.680, 1300.000],
  ["TopMetal1", 2369.680, 1400.000],
  ["TopMetal1", 2369.680, 1500.000],
  ["TopMetal1", 2369.680, 1600.000],
  ["TopMetal1", 2369.680, 1700.000],
  ["TopMetal1", 2369.680, 1800.000],
  ["TopMetal1", 2445.280, 100.000],
  ["TopMetal1", 2445.280, 200.000],
  ["TopMetal1", 2445.280, 300.000],
  ["TopMetal1", 2445.280, 400.000],
  ["TopMetal1", 2445.280, 500.000],
  ["TopMetal1", 2445.280, 600.000],
  ["TopMetal1", 2445.280, 700.000],
  ["TopMetal1", 2445.280, 800.000],
  ["TopMetal1", 2445.280, 900.000],
  ["TopMetal1", 2445.280, 1000.000],
  ["TopMetal1", 2445.280, 1100.000],
  ["TopMetal1", 2445.280, 1200.000],
  ["TopMetal1", 2445.280, 1300.000],
  ["TopMetal1", 2445.280, 1400.000],
  ["TopMetal1", 2445.280, 1500.000],
  ["TopMetal1", 2445.280, 1600.000],
  ["TopMetal1", 2445.280, 1700.000],
  ["TopMetal1", 2445.280, 1800.000],
  ["TopMetal1", 2520.880, 100.000],
  ["TopMetal1", 2520.880, 200.000],
  ["TopMetal1", 2520.880, 300.000],
  ["TopMetal1", 2520.880, 400.000],
  ["TopMetal1", 2520.880, 500.000],
  ["TopMetal1", 2520.880, 600.000],
  ["TopMetal1", 2520.880, 700.000],
  ["TopMetal1", 2520.880, 800.000],
  ["TopMetal1", 2520.880, 900.000],
  ["TopMetal1", 2520.880, 1000.000],
  ["TopMetal1", 2520.880, 1100.000],
  ["TopMetal1", 2520.880, 1200.000],
  ["TopMetal1", 2520.880, 1300.000],
  ["TopMetal1", 2520.880, 1400.000],
  ["TopMetal1", 2520.880, 1500.000],
  ["TopMetal1", 2520.880, 1600.000],
  ["TopMetal1", 2520.880, 1700.000],
  ["TopMetal1", 2520.880, 1800.000],
  ["TopMetal1", 2596.480, 100.000],
  ["TopMetal1", 2596.480, 200.000],
  ["TopMetal1", 2596.480, 300.000],
  ["TopMetal1", 2596.480, 400.000],
  ["TopMetal1", 2596.480, 500.000],
  ["TopMetal1", 2596.480, 600.000],
  ["TopMetal1", 2596.480, 700.000],
  ["TopMetal1", 2596.480, 800.000],
  ["TopMetal1", 2596.480, 900.000],
  ["TopMetal1", 2596.480, 1000.000],
  ["TopMetal1", 2596.480, 1100.000],
  ["TopMetal1", 2596.480, 1200.000],
  ["TopMetal1", 2596.480, 1300.000],
  ["TopMetal1", 2596.480, 1400.000],
  ["TopMetal1", 2596.480, 1500.000],
  ["TopMetal1", 2596.480, 1600.000],
  ["TopMetal1", 2596.480, 1700.000],
  ["TopMetal1", 2596.480, 1800.000],
  ["TopMetal1", 2672.080, 100.000],
  ["TopMetal1", 2672.080, 200.000],
  ["TopMetal1", 2672.080, 300.000],
  ["TopMetal1", 2672.080, 400.000],
  ["TopMetal1", 2672.080, 500.000],
  ["TopMetal1", 2672.080, 600.000],
  ["TopMetal1", 2672.080, 700.000],
  ["TopMetal1", 2672.080, 800.000],
  ["TopMetal1", 2672.080, 900.000],
  ["TopMetal1", 2672.080, 1000.000],
  ["TopMetal1", 2672.080, 1100.000],
  ["TopMetal1", 2672.080, 1200.000],
  ["TopMetal1", 2672.080, 1300.000],
  ["TopMetal1", 2672.080, 1400.000],
  ["TopMetal1", 2672.080, 1500.000],
  ["TopMetal1", 2672.080, 1600.000],
  ["TopMetal1", 2672.080, 1700.000],
  ["TopMetal1", 2672.080, 1800.000],
  ["TopMetal1", 2747.680, 100.000],
  ["TopMetal1", 2747.680, 200.000],
  ["TopMetal1", 2747.680, 300.000],
  ["TopMetal1", 2747.680, 400.000],
  ["TopMetal1", 2747.680, 500.000],
  ["TopMetal1", 2747.680, 600.000],
  ["TopMetal1", 2747.680, 700.000],
  ["TopMetal1", 2747.680, 800.000],
  ["TopMetal1", 2747.680, 900.000],
  ["TopMetal1", 2747.680, 1000.000],
  ["TopMetal1", 2747.680, 1100.000],
  ["TopMetal1", 2747.680, 1200.000],
  ["TopMetal1", 2747.680, 1300.000],
  ["TopMetal1", 2747.680, 1400.000],
  ["TopMetal1", 2747.680, 1500.000],
  ["TopMetal1", 2747.680, 1600.000],
  ["TopMetal1", 2747.680, 1700.000],
  ["TopMetal1", 2747.680, 1800.000],
]
