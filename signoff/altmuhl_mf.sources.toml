# ==========================================================================
# altmuhl_mf.sources.toml : bump feed points, written by flow/floorplan.py
# ==========================================================================

[power]
sources.VDD = [
  ["M9", 10.0, 3.0],
  ["M9", 10.0, 10.0],
  ["M9", 10.0, 17.0],
  ["M9", 60.0, 3.0],
  ["M9", 60.0, 10.0],
  ["M9", 60.0, 17.0],
  ["M9", 110.0, 3.0],
  ["M9", 110.0, 10.0],
  ["M9", 110.0, 17.0],
  ["M9", 160.0, 3.0],
  ["M9", 160.0, 10.0],
  ["M9", 160.0, 17.0],
  ["M9", 210.0, 3.0],
  ["M9", 210.0, 10.0],
  ["M9", 210.0, 17.0],
  ["M9", 260.0, 3.0],
  ["M9", 260.0, 10.0],
  ["M9", 260.0, 17.0],
  ["M9", 310.0, 3.0],
  ["M9", 310.0, 10.0],
  ["M9", 310.0, 17.0],
  ["M9", 360.0, 3.0],
  ["M9", 360.0, 10.0],
  ["M9", 360.0, 17.0],
  ["M9", 410.0, 3.0],
  ["M9", 410.0, 10.0],
  ["M9", 410.0, 17.0],
  ["M9", 460.0, 3.0],
  ["M9", 460.0, 10.0],
  ["M9", 460.0, 17.0],
  ["M9", 510.0, 3.0],
  ["M9", 510.0, 10.0],
  ["M9", 510.0, 17.0],
  ["M9", 560.0, 3.0],
  ["M9", 560.0, 10.0],
  ["M9", 560.0, 17.0],
  ["M9", 610.0, 3.0],
  ["M9", 610.0, 10.0],
  ["M9", 610.0, 17.0],
  ["M9", 660.0, 3.0],
  ["M9", 660.0, 10.0],
  ["M9", 660.0, 17.0],
  ["M9", 10.0, 53.0],
  ["M9", 10.0, 60.0],
  ["M9", 10.0, 67.0],
  ["M9", 60.0, 53.0],
  ["M9", 60.0, 60.0],
  ["M9", 60.0, 67.0],
  ["M9", 110.0, 53.0],
  ["M9", 110.0, 60.0],
  ["M9", 110.0, 67.0],
  ["M9", 160.0, 53.0],
  ["M9", 160.0, 60.0],
  ["M9", 160.0, 67.0],
  ["M9", 210.0, 53.0],
  ["M9", 210.0, 60.0],
  ["M9", 210.0, 67.0],
  ["M9", 260.0, 53.0],
  ["M9", 260.0, 60.0],
  ["M9", 260.0, 67.0],
  ["M9", 310.0, 53.0],
  ["M9", 310.0, 60.0],
  ["M9", 310.0, 67.0],
  ["M9", 360.0, 53.0],
  ["M9", 360.0, 60.0],
  ["M9", 360.0, 67.0],
  ["M9", 410.0, 53.0],
  ["M9", 410.0, 60.0],
  ["M9", 410.0, 67.0],
  ["M9", 460.0, 53.0],
  ["M9", 460.0, 60.0],
  ["M9", 460.0, 67.0],
  ["M9", 510.0, 53.0],
  ["M9", 510.0, 60.0],
  ["M9", 510.0, 67.0],
  ["M9", 560.0, 53.0],
  ["M9", 560.0, 60.0],
  ["M9", 560.0, 67.0],
  ["M9", 610.0, 53.0],
  ["M9", 610.0, 60.0],
  ["M9", 610.0, 67.0],
  ["M9", 660.0, 53.0],
  ["M9", 660.0, 60.0],
  ["M9", 660.0, 67.0],
  ["M9", 10.0, 103.0],
  ["M9", 10.0, 110.0],
  ["M9", 10.0, 117.0],
  ["M9", 60.0, 103.0],
  ["M9", 60.0, 110.0],
  ["M9", 60.0, 117.0],
  ["M9", 110.0, 103.0],
  ["M9", 110.0, 110.0],
  ["M9", 110.0, 117.0],
  ["M9", 160.0, 103.0],
  ["M9", 160.0, 110.0],
  ["M9", 160.0, 117.0],
  ["M9", 210.0, 103.0],
  ["M9", 210.0, 110.0],
  ["M9", 210.0, 117.0],
  ["M9", 260.0, 103.0],
  ["M9", 260.0, 110.0],
  ["M9", 260.0, 117.0],
  ["M9", 310.0, 103.0],
  ["M9", 310.0, 110.0],
  ["M9", 310.0, 117.0],
  ["M9", 360.0, 103.0],
  ["M9", 360.0, 110.0],
  ["M9", 360.0, 117.0],
  ["M9", 410.0, 103.0],
  ["M9", 410.0, 110.0],
  ["M9", 410.0, 117.0],
  ["M9", 460.0, 103.0],
  ["M9", 460.0, 110.0],
  ["M9", 460.0, 117.0],
  ["M9", 510.0, 103.0],
  ["M9", 510.0, 110.0],
  ["M9", 510.0, 117.0],
  ["M9", 560.0, 103.0],
  ["M9", 560.0, 110.0],
  ["M9", 560.0, 117.0],
  ["M9", 610.0, 103.0],
  ["M9", 610.0, 110.0],
  ["M9", 610.0, 117.0],
  ["M9", 660.0, 103.0],
  ["M9", 660.0, 110.0],
  ["M9", 660.0, 117.0],
  ["M9", 10.0, 153.0],
  ["M9", 10.0, 160.0],
  ["M9", 10.0, 167.0],
  ["M9", 60.0, 153.0],
  ["M9", 60.0, 160.0],
  ["M9", 60.0, 167.0],
  ["M9", 110.0, 153.0],
  ["M9", 110.0, 160.0],
  ["M9", 110.0, 167.0],
  ["M9", 160.0, 153.0],
  ["M9", 160.0, 160.0],
  ["M9", 160.0, 167.0],
  ["M9", 210.0, 153.0],
  ["M9", 210.0, 160.0],
  ["M9", 210.0, 167.0],
  ["M9", 260.0, 153.0],
  ["M9", 260.0, 160.0],
  ["M9", 260.0, 167.0],
  ["M9", 310.0, 153.0],
  ["M9", 310.0, 160.0],
  ["M9", 310.0, 167.0],
  ["M9", 360.0, 153.0],
  ["M9", 360.0, 160.0],
  ["M9", 360.0, 167.0],
  ["M9", 410.0, 153.0],
  ["M9", 410.0, 160.0],
  ["M9", 410.0, 167.0],
  ["M9", 460.0, 153.0],
  ["M9", 460.0, 160.0],
  ["M9", 460.0, 167.0],
  ["M9", 510.0, 153.0],
  ["M9", 510.0, 160.0],
  ["M9", 510.0, 167.0],
  ["M9", 560.0, 153.0],
  ["M9", 560.0, 160.0],
  ["M9", 560.0, 167.0],
  ["M9", 610.0, 153.0],
  ["M9", 610.0, 160.0],
  ["M9", 610.0, 167.0],
  ["M9", 660.0, 153.0],
  ["M9", 660.0, 160.0],
  ["M9", 660.0, 167.0],
  ["M9", 10.0, 203.0],
  ["M9", 10.0, 210.0],
  ["M9", 10.0, 217.0],
  ["M9", 60.0, 203.0],
  ["M9", 60.0, 210.0],
  ["M9", 60.0, 217.0],
  ["M9", 110.0, 203.0],
  ["M9", 110.0, 210.0],
  ["M9", 110.0, 217.0],
  ["M9", 160.0, 203.0],
  ["M9", 160.0, 210.0],
  ["M9", 160.0, 217.0],
  ["M9", 210.0, 203.0],
  ["M9", 210.0, 210.0],
  ["M9", 210.0, 217.0],
  ["M9", 260.0, 203.0],
  ["M9", 260.0, 210.0],
  ["M9", 260.0, 217.0],
  ["M9", 310.0, 203.0],
  ["M9", 310.0, 210.0],
  ["M9", 310.0, 217.0],
  ["M9", 360.0, 203.0],
  ["M9", 360.0, 210.0],
  ["M9", 360.0, 217.0],
  ["M9", 410.0, 203.0],
  ["M9", 410.0, 210.0],
  ["M9", 410.0, 217.0],
  ["M9", 460.0, 203.0],
  ["M9", 460.0, 210.0],
  ["M9", 460.0, 217.0],
  ["M9", 510.0, 203.0],
  ["M9", 510.0, 210.0],
  ["M9", 510.0, 217.0],
  ["M9", 560.0, 203.0],
  ["M9", 560.0, 210.0],
  ["M9", 560.0, 217.0],
  ["M9", 610.0, 203.0],
  ["M9", 610.0, 210.0],
  ["M9", 610.0, 217.0],
  ["M9", 660.0, 203.0],
  ["M9", 660.0, 210.0],
  ["M9", 660.0, 217.0],
  ["M9", 10.0, 253.0],
  ["M9", 10.0, 260.0],
  ["M9", 10.0, 267.0],
  ["M9", 60.0, 253.0],
  ["M9", 60.0, 260.0],
  ["M9", 60.0, 267.0],
  ["M9", 110.0, 253.0],
  ["M9", 110.0, 260.0],
  ["M9", 110.0, 267.0],
  ["M9", 160.0, 253.0],
  ["M9", 160.0, 260.0],
  ["M9", 160.0, 267.0],
  ["M9", 210.0, 253.0],
  ["M9", 210.0, 260.0],
  ["M9", 210.0, 267.0],
  ["M9", 260.0, 253.0],
  ["M9", 260.0, 260.0],
  ["M9", 260.0, 267.0],
  ["M9", 310.0, 253.0],
  ["M9", 310.0, 260.0],
  ["M9", 310.0, 267.0],
  ["M9", 360.0, 253.0],
  ["M9", 360.0, 260.0],
  ["M9", 360.0, 267.0],
  ["M9", 410.0, 253.0],
  ["M9", 410.0, 260.0],
  ["M9", 410.0, 267.0],
  ["M9", 460.0, 253.0],
  ["M9", 460.0, 260.0],
  ["M9", 460.0, 267.0],
  ["M9", 510.0, 253.0],
  ["M9", 510.0, 260.0],
  ["M9", 510.0, 267.0],
  ["M9", 560.0, 253.0],
  ["M9", 560.0, 260.0],
  ["M9", 560.0, 267.0],
  ["M9", 610.0, 253.0],
  ["M9", 610.0, 260.0],
  ["M9", 610.0, 267.0],
  ["M9", 660.0, 253.0],
  ["M9", 660.0, 260.0],
  ["M9", 660.0, 267.0],
  ["M9", 10.0, 303.0],
  ["M9", 10.0, 310.0],
  ["M9", 10.0, 317.0],
  ["M9", 60.0, 303.0],
  ["M9", 60.0, 310.0],
  ["M9", 60.0, 317.0],
  ["M9", 110.0, 303.0],
  ["M9", 110.0, 310.0],
  ["M9", 110.0, 317.0],
  ["M9", 160.0, 303.0],
  ["M9", 160.0, 310.0],
  ["M9", 160.0, 317.0],
  ["M9", 210.0, 303.0],
  ["M9", 210.0, 310.0],
  ["M9", 210.0, 317.0],
  ["M9", 260.0, 303.0],
  ["M9", 260.0, 310.0],
  ["M9", 260.0, 317.0],
  ["M9", 310.0, 303.0],
  ["M9", 310.0, 310.0],
  ["M9", 310.0, 317.0],
  ["M9", 360.0, 303.0],
  ["M9", 360.0, 310.0],
  ["M9", 360.0, 317.0],
  ["M9", 410.0, 303.0],
  ["M9", 410.0, 310.0],
  ["M9", 410.0, 317.0],
  ["M9", 460.0, 303.0],
  ["M9", 460.0, 310.0],
  ["M9", 460.0, 317.0],
  ["M9", 510.0, 303.0],
  ["M9", 510.0, 310.0],
  ["M9", 510.0, 317.0],
  ["M9", 560.0, 303.0],
  ["M9", 560.0, 310.0],
  ["M9", 560.0, 317.0],
  ["M9", 610.0, 303.0],
  ["M9", 610.0, 310.0],
  ["M9", 610.0, 317.0],
  ["M9", 660.0, 303.0],
  ["M9", 660.0, 310.0],
  ["M9", 660.0, 317.0],
  ["M9", 10.0, 353.0],
  ["M9", 10.0, 360.0],
  ["M9", 10.0, 367.0],
  ["M9", 60.0, 353.0],
  ["M9", 60.0, 360.0],
  ["M9", 60.0, 367.0],
  ["M9", 110.0, 353.0],
  ["M9", 110.0, 360.0],
  ["M9", 110.0, 367.0],
  ["M9", 160.0, 353.0],
  ["M9", 160.0, 360.0],
  ["M9", 160.0, 367.0],
  ["M9", 210.0, 353.0],
  ["M9", 210.0, 360.0],
  ["M9", 210.0, 367.0],
  ["M9", 260.0, 353.0],
  ["M9", 260.0, 360.0],
  ["M9", 260.0, 367.0],
  ["M9", 310.0, 353.0],
  ["M9", 310.0, 360.0],
  ["M9", 310.0, 367.0],
  ["M9", 360.0, 353.0],
  ["M9", 360.0, 360.0],
  ["M9", 360.0, 367.0],
  ["M9", 410.0, 353.0],
  ["M9", 410.0, 360.0],
  ["M9", 410.0, 367.0],
  ["M9", 460.0, 353.0],
  ["M9", 460.0, 360.0],
  ["M9", 460.0, 367.0],
  ["M9", 510.0, 353.0],
  ["M9", 510.0, 360.0],
  ["M9", 510.0, 367.0],
  ["M9", 560.0, 353.0],
  ["M9", 560.0, 360.0],
  ["M9", 560.0, 367.0],
  ["M9", 610.0, 353.0],
  ["M9", 610.0, 360.0],
  ["M9", 610.0, 367.0],
  ["M9", 660.0, 353.0],
  ["M9", 660.0, 360.0],
  ["M9", 660.0, 367.0],
  ["M9", 10.0, 403.0],
  ["M9", 10.0, 410.0],
  ["M9", 10.0, 417.0],
  ["M9", 60.0, 403.0],
  ["M9", 60.0, 410.0],
  ["M9", 60.0, 417.0],
  ["M9", 110.0, 403.0],
  ["M9", 110.0, 410.0],
  ["M9", 110.0, 417.0],
  ["M9", 160.0, 403.0],
  ["M9", 160.0, 410.0],
  ["M9", 160.0, 417.0],
  ["M9", 210.0, 403.0],
  ["M9", 210.0, 410.0],
  ["M9", 210.0, 417.0],
  ["M9", 260.0, 403.0],
  ["M9", 260.0, 410.0],
  ["M9", 260.0, 417.0],
  ["M9", 310.0, 403.0],
  ["M9", 310.0, 410.0],
  ["M9", 310.0, 417.0],
  ["M9", 360.0, 403.0],
  ["M9", 360.0, 410.0],
  ["M9", 360.0, 417.0],
  ["M9", 410.0, 403.0],
  ["M9", 410.0, 410.0],
  ["M9", 410.0, 417.0],
  ["M9", 460.0, 403.0],
  ["M9", 460.0, 410.0],
  ["M9", 460.0, 417.0],
  ["M9", 510.0, 403.0],
  ["M9", 510.0, 410.0],
  ["M9", 510.0, 417.0],
  ["M9", 560.0, 403.0],
  ["M9", 560.0, 410.0],
  ["M9", 560.0, 417.0],
  ["M9", 610.0, 403.0],
  ["M9", 610.0, 410.0],
  ["M9", 610.0, 417.0],
  ["M9", 660.0, 403.0],
  ["M9", 660.0, 410.0],
  ["M9", 660.0, 417.0],
]
sources.VSS = [
  ["M9", 35.0, 28.0],
  ["M9", 35.0, 35.0],
  ["M9", 35.0, 42.0],
  ["M9", 85.0, 28.0],
  ["M9", 85.0, 35.0],
  ["M9", 85.0, 42.0],
  ["M9", 135.0, 28.0],
  ["M9", 135.0, 35.0],
  ["M9", 135.0, 42.0],
  ["M9", 185.0, 28.0],
  ["M9", 185.0, 35.0],
  ["M9", 185.0, 42.0],
  ["M9", 235.0, 28.0],
  ["M9", 235.0, 35.0],
  ["M9", 235.0, 42.0],
  ["M9", 285.0, 28.0],
  ["M9", 285.0, 35.0],
  ["M9", 285.0, 42.0],
  ["M9", 335.0, 28.0],
  ["M9", 335.0, 35.0],
  ["M9", 335.0, 42.0],
  ["M9", 385.0, 28.0],
  ["M9", 385.0, 35.0],
  ["M9", 385.0, 42.0],
  ["M9", 435.0, 28.0],
  ["M9", 435.0, 35.0],
  ["M9", 435.0, 42.0],
  ["M9", 485.0, 28.0],
  ["M9", 485.0, 35.0],
  ["M9", 485.0, 42.0],
  ["M9", 535.0, 28.0],
  ["M9", 535.0, 35.0],
  ["M9", 535.0, 42.0],
  ["M9", 585.0, 28.0],
  ["M9", 585.0, 35.0],
  ["M9", 585.0, 42.0],
  ["M9", 635.0, 28.0],
  ["M9", 635.0, 35.0],
  ["M9", 635.0, 42.0],
  ["M9", 685.0, 28.0],
  ["M9", 685.0, 35.0],
  ["M9", 685.0, 42.0],
  ["M9", 35.0, 78.0],
  ["M9", 35.0, 85.0],
  ["M9", 35.0, 92.0],
  ["M9", 85.0, 78.0],
  ["M9", 85.0, 85.0],
  ["M9", 85.0, 92.0],
  ["M9", 135.0, 78.0],
  ["M9", 135.0, 85.0],
  ["M9", 135.0, 92.0],
  ["M9", 185.0, 78.0],
  ["M9", 185.0, 85.0],
  ["M9", 185.0, 92.0],
  ["M9", 235.0, 78.0],
  ["M9", 235.0, 85.0],
  ["M9", 235.0, 92.0],
  ["M9", 285.0, 78.0],
  ["M9", 285.0, 85.0],
  ["M9", 285.0, 92.0],
  ["M9", 335.0, 78.0],
  ["M9", 335.0, 85.0],
  ["M9", 335.0, 92.0],
  ["M9", 385.0, 78.0],
  ["M9", 385.0, 85.0],
  ["M9", 385.0, 92.0],
  ["M9", 435.0, 78.0],
  ["M9", 435.0, 85.0],
  ["M9", 435.0, 92.0],
  ["M9", 485.0, 78.0],
  ["M9", 485.0, 85.0],
  ["M9", 485.0, 92.0],
  ["M9", 535.0, 78.0],
  ["M9", 535.0, 85.0],
  ["M9", 535.0, 92.0],
  ["M9", 585.0, 78.0],
  ["M9", 585.0, 85.0],
  ["M9", 585.0, 92.0],
  ["M9", 635.0, 78.0],
  ["M9", 635.0, 85.0],
  ["M9", 635.0, 92.0],
  ["M9", 685.0, 78.0],
  ["M9", 685.0, 85.0],
  ["M9", 685.0, 92.0],
  ["M9", 35.0, 128.0],
  ["M9", 35.0, 135.0],
  ["M9", 35.0, 142.0],
  ["M9", 85.0, 128.0],
  ["M9", 85.0, 135.0],
  ["M9", 85.0, 142.0],
  ["M9", 135.0, 128.0],
  ["M9", 135.0, 135.0],
  ["M9", 135.0, 142.0],
  ["M9", 185.0, 128.0],
  ["M9", 185.0, 135.0],
  ["M9", 185.0, 142.0],
  ["M9", 235.0, 128.0],
  ["M9", 235.0, 135.0],
  ["M9", 235.0, 142.0],
  ["M9", 285.0, 128.0],
  ["M9", 285.0, 135.0],
  ["M9", 285.0, 142.0],
  ["M9", 335.0, 128.0],
  ["M9", 335.0, 135.0],
  ["M9", 335.0, 142.0],
  ["M9", 385.0, 128.0],
  ["M9", 385.0, 135.0],
  ["M9", 385.0, 142.0],
  ["M9", 435.0, 128.0],
  ["M9", 435.0, 135.0],
  ["M9", 435.0, 142.0],
  ["M9", 485.0, 128.0],
  ["M9", 485.0, 135.0],
  ["M9", 485.0, 142.0],
  ["M9", 535.0, 128.0],
  ["M9", 535.0, 135.0],
  ["M9", 535.0, 142.0],
  ["M9", 585.0, 128.0],
  ["M9", 585.0, 135.0],
  ["M9", 585.0, 142.0],
  ["M9", 635.0, 128.0],
  ["M9", 635.0, 135.0],
  ["M9", 635.0, 142.0],
  ["M9", 685.0, 128.0],
  ["M9", 685.0, 135.0],
  ["M9", 685.0, 142.0],
  ["M9", 35.0, 178.0],
  ["M9", 35.0, 185.0],
  ["M9", 35.0, 192.0],
  ["M9", 85.0, 178.0],
  ["M9", 85.0, 185.0],
  ["M9", 85.0, 192.0],
  ["M9", 135.0, 178.0],
  ["M9", 135.0, 185.0],
  ["M9", 135.0, 192.0],
  ["M9", 185.0, 178.0],
  ["M9", 185.0, 185.0],
  ["M9", 185.0, 192.0],
  ["M9", 235.0, 178.0],
  ["M9", 235.0, 185.0],
  ["M9", 235.0, 192.0],
  ["M9", 285.0, 178.0],
  ["M9", 285.0, 185.0],
  ["M9", 285.0, 192.0],
  ["M9", 335.0, 178.0],
  ["M9", 335.0, 185.0],
  ["M9", 335.0, 192.0],
  ["M9", 385.0, 178.0],
  ["M9", 385.0, 185.0],
  ["M9", 385.0, 192.0],
  ["M9", 435.0, 178.0],
  ["M9", 435.0, 185.0],
  ["M9", 435.0, 192.0],
  ["M9", 485.0, 178.0],
  ["M9", 485.0, 185.0],
  ["M9", 485.0, 192.0],
  ["M9", 535.0, 178.0],
  ["M9", 535.0, 185.0],
  ["M9", 535.0, 192.0],
  ["M9", 585.0, 178.0],
  ["M9", 585.0, 185.0],
  ["M9", 585.0, 192.0],
  ["M9", 635.0, 178.0],
  ["M9", 635.0, 185.0],
  ["M9", 635.0, 192.0],
  ["M9", 685.0, 178.0],
  ["M9", 685.0, 185.0],
  ["M9", 685.0, 192.0],
  ["M9", 35.0, 228.0],
  ["M9", 35.0, 235.0],
  ["M9", 35.0, 242.0],
  ["M9", 85.0, 228.0],
  ["M9", 85.0, 235.0],
  ["M9", 85.0, 242.0],
  ["M9", 135.0, 228.0],
  ["M9", 135.0, 235.0],
  ["M9", 135.0, 242.0],
  ["M9", 185.0, 228.0],
  ["M9", 185.0, 235.0],
  ["M9", 185.0, 242.0],
  ["M9", 235.0, 228.0],
  ["M9", 235.0, 235.0],
  ["M9", 235.0, 242.0],
  ["M9", 285.0, 228.0],
  ["M9", 285.0, 235.0],
  ["M9", 285.0, 242.0],
  ["M9", 335.0, 228.0],
  ["M9", 335.0, 235.0],
  ["M9", 335.0, 242.0],
  ["M9", 385.0, 228.0],
  ["M9", 385.0, 235.0],
  ["M9", 385.0, 242.0],
  ["M9", 435.0, 228.0],
  ["M9", 435.0, 235.0],
  ["M9", 435.0, 242.0],
  ["M9", 485.0, 228.0],
  ["M9", 485.0, 235.0],
  ["M9", 485.0, 242.0],
  ["M9", 535.0, 228.0],
  ["M9", 535.0, 235.0],
  ["M9", 535.0, 242.0],
  ["M9", 585.0, 228.0],
  ["M9", 585.0, 235.0],
  ["M9", 585.0, 242.0],
  ["M9", 635.0, 228.0],
  ["M9", 635.0, 235.0],
  ["M9", 635.0, 242.0],
  ["M9", 685.0, 228.0],
  ["M9", 685.0, 235.0],
  ["M9", 685.0, 242.0],
  ["M9", 35.0, 278.0],
  ["M9", 35.0, 285.0],
  ["M9", 35.0, 292.0],
  ["M9", 85.0, 278.0],
  ["M9", 85.0, 285.0],
  ["M9", 85.0, 292.0],
  ["M9", 135.0, 278.0],
  ["M9", 135.0, 285.0],
  ["M9", 135.0, 292.0],
  ["M9", 185.0, 278.0],
  ["M9", 185.0, 285.0],
  ["M9", 185.0, 292.0],
  ["M9", 235.0, 278.0],
  ["M9", 235.0, 285.0],
  ["M9", 235.0, 292.0],
  ["M9", 285.0, 278.0],
  ["M9", 285.0, 285.0],
  ["M9", 285.0, 292.0],
  ["M9", 335.0, 278.0],
  ["M9", 335.0, 285.0],
  ["M9", 335.0, 292.0],
  ["M9", 385.0, 278.0],
  ["M9", 385.0, 285.0],
  ["M9", 385.0, 292.0],
  ["M9", 435.0, 278.0],
  ["M9", 435.0, 285.0],
  ["M9", 435.0, 292.0],
  ["M9", 485.0, 278.0],
  ["M9", 485.0, 285.0],
  ["M9", 485.0, 292.0],
  ["M9", 535.0, 278.0],
  ["M9", 535.0, 285.0],
  ["M9", 535.0, 292.0],
  ["M9", 585.0, 278.0],
  ["M9", 585.0, 285.0],
  ["M9", 585.0, 292.0],
  ["M9", 635.0, 278.0],
  ["M9", 635.0, 285.0],
  ["M9", 635.0, 292.0],
  ["M9", 685.0, 278.0],
  ["M9", 685.0, 285.0],
  ["M9", 685.0, 292.0],
  ["M9", 35.0, 328.0],
  ["M9", 35.0, 335.0],
  ["M9", 35.0, 342.0],
  ["M9", 85.0, 328.0],
  ["M9", 85.0, 335.0],
  ["M9", 85.0, 342.0],
  ["M9", 135.0, 328.0],
  ["M9", 135.0, 335.0],
  ["M9", 135.0, 342.0],
  ["M9", 185.0, 328.0],
  ["M9", 185.0, 335.0],
  ["M9", 185.0, 342.0],
  ["M9", 235.0, 328.0],
  ["M9", 235.0, 335.0],
  ["M9", 235.0, 342.0],
  ["M9", 285.0, 328.0],
  ["M9", 285.0, 335.0],
  ["M9", 285.0, 342.0],
  ["M9", 335.0, 328.0],
  ["M9", 335.0, 335.0],
  ["M9", 335.0, 342.0],
  ["M9", 385.0, 328.0],
  ["M9", 385.0, 335.0],
  ["M9", 385.0, 342.0],
  ["M9", 435.0, 328.0],
  ["M9", 435.0, 335.0],
  ["M9", 435.0, 342.0],
  ["M9", 485.0, 328.0],
  ["M9", 485.0, 335.0],
  ["M9", 485.0, 342.0],
  ["M9", 535.0, 328.0],
  ["M9", 535.0, 335.0],
  ["M9", 535.0, 342.0],
  ["M9", 585.0, 328.0],
  ["M9", 585.0, 335.0],
  ["M9", 585.0, 342.0],
  ["M9", 635.0, 328.0],
  ["M9", 635.0, 335.0],
  ["M9", 635.0, 342.0],
  ["M9", 685.0, 328.0],
  ["M9", 685.0, 335.0],
  ["M9", 685.0, 342.0],
  ["M9", 35.0, 378.0],
  ["M9", 35.0, 385.0],
  ["M9", 35.0, 392.0],
  ["M9", 85.0, 378.0],
  ["M9", 85.0, 385.0],
  ["M9", 85.0, 392.0],
  ["M9", 135.0, 378.0],
  ["M9", 135.0, 385.0],
  ["M9", 135.0, 392.0],
  ["M9", 185.0, 378.0],
  ["M9", 185.0, 385.0],
  ["M9", 185.0, 392.0],
  ["M9", 235.0, 378.0],
  ["M9", 235.0, 385.0],
  ["M9", 235.0, 392.0],
  ["M9", 285.0, 378.0],
  ["M9", 285.0, 385.0],
  ["M9", 285.0, 392.0],
  ["M9", 335.0, 378.0],
  ["M9", 335.0, 385.0],
  ["M9", 335.0, 392.0],
  ["M9", 385.0, 378.0],
  ["M9", 385.0, 385.0],
  ["M9", 385.0, 392.0],
  ["M9", 435.0, 378.0],
  ["M9", 435.0, 385.0],
  ["M9", 435.0, 392.0],
  ["M9", 485.0, 378.0],
  ["M9", 485.0, 385.0],
  ["M9", 485.0, 392.0],
  ["M9", 535.0, 378.0],
  ["M9", 535.0, 385.0],
  ["M9", 535.0, 392.0],
  ["M9", 585.0, 378.0],
  ["M9", 585.0, 385.0],
  ["M9", 585.0, 392.0],
  ["M9", 635.0, 378.0],
  ["M9", 635.0, 385.0],
  ["M9", 635.0, 392.0],
  ["M9", 685.0, 378.0],
  ["M9", 685.0, 385.0],
  ["M9", 685.0, 392.0],
  ["M9", 35.0, 428.0],
  ["M9", 35.0, 435.0],
  ["M9", 35.0, 442.0],
  ["M9", 85.0, 428.0],
  ["M9", 85.0, 435.0],
  ["M9", 85.0, 442.0],
  ["M9", 135.0, 428.0],
  ["M9", 135.0, 435.0],
  ["M9", 135.0, 442.0],
  ["M9", 185.0, 428.0],
  ["M9", 185.0, 435.0],
  ["M9", 185.0, 442.0],
  ["M9", 235.0, 428.0],
  ["M9", 235.0, 435.0],
  ["M9", 235.0, 442.0],
  ["M9", 285.0, 428.0],
  ["M9", 285.0, 435.0],
  ["M9", 285.0, 442.0],
  ["M9", 335.0, 428.0],
  ["M9", 335.0, 435.0],
  ["M9", 335.0, 442.0],
  ["M9", 385.0, 428.0],
  ["M9", 385.0, 435.0],
  ["M9", 385.0, 442.0],
  ["M9", 435.0, 428.0],
  ["M9", 435.0, 435.0],
  ["M9", 435.0, 442.0],
  ["M9", 485.0, 428.0],
  ["M9", 485.0, 435.0],
  ["M9", 485.0, 442.0],
  ["M9", 535.0, 428.0],
  ["M9", 535.0, 435.0],
  ["M9", 535.0, 442.0],
  ["M9", 585.0, 428.0],
  ["M9", 585.0, 435.0],
  ["M9", 585.0, 442.0],
  ["M9", 635.0, 428.0],
  ["M9", 635.0, 435.0],
  ["M9", 635.0, 442.0],
  ["M9", 685.0, 428.0],
  ["M9", 685.0, 435.0],
  ["M9", 685.0, 442.0],
]
