# Bump feed points for the top level's IR drop, written by scripts/bump_sources
# from a die of 892.000 x 178.470 um. Rerun it whenever the die changes.
[power.sources]
VDD = [
  ["M9", 5.000, 2.000],
  ["M9", 5.000, 6.000],
  ["M9", 85.000, 2.000],
  ["M9", 85.000, 6.000],
  ["M9", 165.000, 2.000],
  ["M9", 165.000, 6.000],
  ["M9", 245.000, 2.000],
  ["M9", 245.000, 6.000],
  ["M9", 325.000, 2.000],
  ["M9", 325.000, 6.000],
  ["M9", 405.000, 2.000],
  ["M9", 405.000, 6.000],
  ["M9", 485.000, 2.000],
  ["M9", 485.000, 6.000],
  ["M9", 565.000, 2.000],
  ["M9", 565.000, 6.000],
  ["M9", 645.000, 2.000],
  ["M9", 645.000, 6.000],
  ["M9", 725.000, 2.000],
  ["M9", 725.000, 6.000],
  ["M9", 805.000, 2.000],
  ["M9", 805.000, 6.000],
  ["M9", 885.000, 2.000],
  ["M9", 885.000, 6.000],
  ["M9", 45.000, 34.000],
  ["M9", 45.000, 38.000],
  ["M9", 45.000, 42.000],
  ["M9", 45.000, 46.000],
  ["M9", 125.000, 34.000],
  ["M9", 125.000, 38.000],
  ["M9", 125.000, 42.000],
  ["M9", 125.000, 46.000],
  ["M9", 205.000, 34.000],
  ["M9", 205.000, 38.000],
  ["M9", 205.000, 42.000],
  ["M9", 205.000, 46.000],
  ["M9", 285.000, 34.000],
  ["M9", 285.000, 38.000],
  ["M9", 285.000, 42.000],
  ["M9", 285.000, 46.000],
  ["M9", 365.000, 34.000],
  ["M9", 365.000, 38.000],
  ["M9", 365.000, 42.000],
  ["M9", 365.000, 46.000],
  ["M9", 445.000, 34.000],
  ["M9", 445.000, 38.000],
  ["M9", 445.000, 42.000],
  ["M9", 445.000, 46.000],
  ["M9", 525.000, 34.000],
  ["M9", 525.000, 38.000],
  ["M9", 525.000, 42.000],
  ["M9", 525.000, 46.000],
  ["M9", 605.000, 34.000],
  ["M9", 605.000, 38.000],
  ["M9", 605.000, 42.000],
  ["M9", 605.000, 46.000],
  ["M9", 685.000, 34.000],
  ["M9", 685.000, 38.000],
  ["M9", 685.000, 42.000],
  ["M9", 685.000, 46.000],
  ["M9", 765.000, 34.000],
  ["M9", 765.000, 38.000],
  ["M9", 765.000, 42.000],
  ["M9", 765.000, 46.000],
  ["M9", 845.000, 34.000],
  ["M9", 845.000, 38.000],
  ["M9", 845.000, 42.000],
  ["M9", 845.000, 46.000],
  ["M9", 5.000, 74.000],
  ["M9", 5.000, 78.000],
  ["M9", 5.000, 82.000],
  ["M9", 5.000, 86.000],
  ["M9", 85.000, 74.000],
  ["M9", 85.000, 78.000],
  ["M9", 85.000, 82.000],
  ["M9", 85.000, 86.000],
  ["M9", 165.000, 74.000],
  ["M9", 165.000, 78.000],
  ["M9", 165.000, 82.000],
  ["M9", 165.000, 86.000],
  ["M9", 245.000, 74.000],
  ["M9", 245.000, 78.000],
  ["M9", 245.000, 82.000],
  ["M9", 245.000, 86.000],
  ["M9", 325.000, 74.000],
  ["M9", 325.000, 78.000],
  ["M9", 325.000, 82.000],
  ["M9", 325.000, 86.000],
  ["M9", 405.000, 74.000],
  ["M9", 405.000, 78.000],
  ["M9", 405.000, 82.000],
  ["M9", 405.000, 86.000],
  ["M9", 485.000, 74.000],
  ["M9", 485.000, 78.000],
  ["M9", 485.000, 82.000],
  ["M9", 485.000, 86.000],
  ["M9", 565.000, 74.000],
  ["M9", 565.000, 78.000],
  ["M9", 565.000, 82.000],
  ["M9", 565.000, 86.000],
  ["M9", 645.000, 74.000],
  ["M9", 645.000, 78.000],
  ["M9", 645.000, 82.000],
  ["M9", 645.000, 86.000],
  ["M9", 725.000, 74.000],
  ["M9", 725.000, 78.000],
  ["M9", 725.000, 82.000],
  ["M9", 725.000, 86.000],
  ["M9", 805.000, 74.000],
  ["M9", 805.000, 78.000],
  ["M9", 805.000, 82.000],
  ["M9", 805.000, 86.000],
  ["M9", 885.000, 74.000],
  ["M9", 885.000, 78.000],
  ["M9", 885.000, 82.000],
  ["M9", 885.000, 86.000],
  ["M9", 45.000, 114.000],
  ["M9", 45.000, 118.000],
  ["M9", 45.000, 122.000],
  ["M9", 45.000, 126.000],
  ["M9", 125.000, 114.000],
  ["M9", 125.000, 118.000],
  ["M9", 125.000, 122.000],
  ["M9", 125.000, 126.000],
  ["M9", 205.000, 114.000],
  ["M9", 205.000, 118.000],
  ["M9", 205.000, 122.000],
  ["M9", 205.000, 126.000],
  ["M9", 285.000, 114.000],
  ["M9", 285.000, 118.000],
  ["M9", 285.000, 122.000],
  ["M9", 285.000, 126.000],
  ["M9", 365.000, 114.000],
  ["M9", 365.000, 118.000],
  ["M9", 365.000, 122.000],
  ["M9", 365.000, 126.000],
  ["M9", 445.000, 114.000],
  ["M9", 445.000, 118.000],
  ["M9", 445.000, 122.000],
  ["M9", 445.000, 126.000],
  ["M9", 525.000, 114.000],
  ["M9", 525.000, 118.000],
  ["M9", 525.000, 122.000],
  ["M9", 525.000, 126.000],
  ["M9", 605.000, 114.000],
  ["M9", 605.000, 118.000],
  ["M9", 605.000, 122.000],
  ["M9", 605.000, 126.000],
  ["M9", 685.000, 114.000],
  ["M9", 685.000, 118.000],
  ["M9", 685.000, 122.000],
  ["M9", 685.000, 126.000],
  ["M9", 765.000, 114.000],
  ["M9", 765.000, 118.000],
  ["M9", 765.000, 122.000],
  ["M9", 765.000, 126.000],
  ["M9", 845.000, 114.000],
  ["M9", 845.000, 118.000],
  ["M9", 845.000, 122.000],
  ["M9", 845.000, 126.000],
  ["M9", 5.000, 154.000],
  ["M9", 5.000, 158.000],
  ["M9", 5.000, 162.000],
  ["M9", 5.000, 166.000],
  ["M9", 85.000, 154.000],
  ["M9", 85.000, 158.000],
  ["M9", 85.000, 162.000],
  ["M9", 85.000, 166.000],
  ["M9", 165.000, 154.000],
  ["M9", 165.000, 158.000],
  ["M9", 165.000, 162.000],
  ["M9", 165.000, 166.000],
  ["M9", 245.000, 154.000],
  ["M9", 245.000, 158.000],
  ["M9", 245.000, 162.000],
  ["M9", 245.000, 166.000],
  ["M9", 325.000, 154.000],
  ["M9", 325.000, 158.000],
  ["M9", 325.000, 162.000],
  ["M9", 325.000, 166.000],
  ["M9", 405.000, 154.000],
  ["M9", 405.000, 158.000],
  ["M9", 405.000, 162.000],
  ["M9", 405.000, 166.000],
  ["M9", 485.000, 154.000],
  ["M9", 485.000, 158.000],
  ["M9", 485.000, 162.000],
  ["M9", 485.000, 166.000],
  ["M9", 565.000, 154.000],
  ["M9", 565.000, 158.000],
  ["M9", 565.000, 162.000],
  ["M9", 565.000, 166.000],
  ["M9", 645.000, 154.000],
  ["M9", 645.000, 158.000],
  ["M9", 645.000, 162.000],
  ["M9", 645.000, 166.000],
  ["M9", 725.000, 154.000],
  ["M9", 725.000, 158.000],
  ["M9", 725.000, 162.000],
  ["M9", 725.000, 166.000],
  ["M9", 805.000, 154.000],
  ["M9", 805.000, 158.000],
  ["M9", 805.000, 162.000],
  ["M9", 805.000, 166.000],
  ["M9", 885.000, 154.000],
  ["M9", 885.000, 158.000],
  ["M9", 885.000, 162.000],
  ["M9", 885.000, 166.000],
]
VSS = [
  ["M9", 35.000, 2.000],
  ["M9", 35.000, 6.000],
  ["M9", 115.000, 2.000],
  ["M9", 115.000, 6.000],
  ["M9", 195.000, 2.000],
  ["M9", 195.000, 6.000],
  ["M9", 275.000, 2.000],
  ["M9", 275.000, 6.000],
  ["M9", 355.000, 2.000],
  ["M9", 355.000, 6.000],
  ["M9", 435.000, 2.000],
  ["M9", 435.000, 6.000],
  ["M9", 515.000, 2.000],
  ["M9", 515.000, 6.000],
  ["M9", 595.000, 2.000],
  ["M9", 595.000, 6.000],
  ["M9", 675.000, 2.000],
  ["M9", 675.000, 6.000],
  ["M9", 755.000, 2.000],
  ["M9", 755.000, 6.000],
  ["M9", 835.000, 2.000],
  ["M9", 835.000, 6.000],
  ["M9", 75.000, 34.000],
  ["M9", 75.000, 38.000],
  ["M9", 75.000, 42.000],
  ["M9", 75.000, 46.000],
  ["M9", 155.000, 34.000],
  ["M9", 155.000, 38.000],
  ["M9", 155.000, 42.000],
  ["M9", 155.000, 46.000],
  ["M9", 235.000, 34.000],
  ["M9", 235.000, 38.000],
  ["M9", 235.000, 42.000],
  ["M9", 235.000, 46.000],
  ["M9", 315.000, 34.000],
  ["M9", 315.000, 38.000],
  ["M9", 315.000, 42.000],
  ["M9", 315.000, 46.000],
  ["M9", 395.000, 34.000],
  ["M9", 395.000, 38.000],
  ["M9", 395.000, 42.000],
  ["M9", 395.000, 46.000],
  ["M9", 475.000, 34.000],
  ["M9", 475.000, 38.000],
  ["M9", 475.000, 42.000],
  ["M9", 475.000, 46.000],
  ["M9", 555.000, 34.000],
  ["M9", 555.000, 38.000],
  ["M9", 555.000, 42.000],
  ["M9", 555.000, 46.000],
  ["M9", 635.000, 34.000],
  ["M9", 635.000, 38.000],
  ["M9", 635.000, 42.000],
  ["M9", 635.000, 46.000],
  ["M9", 715.000, 34.000],
  ["M9", 715.000, 38.000],
  ["M9", 715.000, 42.000],
  ["M9", 715.000, 46.000],
  ["M9", 795.000, 34.000],
  ["M9", 795.000, 38.000],
  ["M9", 795.000, 42.000],
  ["M9", 795.000, 46.000],
  ["M9", 875.000, 34.000],
  ["M9", 875.000, 38.000],
  ["M9", 875.000, 42.000],
  ["M9", 875.000, 46.000],
  ["M9", 35.000, 74.000],
  ["M9", 35.000, 78.000],
  ["M9", 35.000, 82.000],
  ["M9", 35.000, 86.000],
  ["M9", 115.000, 74.000],
  ["M9", 115.000, 78.000],
  ["M9", 115.000, 82.000],
  ["M9", 115.000, 86.000],
  ["M9", 195.000, 74.000],
  ["M9", 195.000, 78.000],
  ["M9", 195.000, 82.000],
  ["M9", 195.000, 86.000],
  ["M9", 275.000, 74.000],
  ["M9", 275.000, 78.000],
  ["M9", 275.000, 82.000],
  ["M9", 275.000, 86.000],
  ["M9", 355.000, 74.000],
  ["M9", 355.000, 78.000],
  ["M9", 355.000, 82.000],
  ["M9", 355.000, 86.000],
  ["M9", 435.000, 74.000],
  ["M9", 435.000, 78.000],
  ["M9", 435.000, 82.000],
  ["M9", 435.000, 86.000],
  ["M9", 515.000, 74.000],
  ["M9", 515.000, 78.000],
  ["M9", 515.000, 82.000],
  ["M9", 515.000, 86.000],
  ["M9", 595.000, 74.000],
  ["M9", 595.000, 78.000],
  ["M9", 595.000, 82.000],
  ["M9", 595.000, 86.000],
  ["M9", 675.000, 74.000],
  ["M9", 675.000, 78.000],
  ["M9", 675.000, 82.000],
  ["M9", 675.000, 86.000],
  ["M9", 755.000, 74.000],
  ["M9", 755.000, 78.000],
  ["M9", 755.000, 82.000],
  ["M9", 755.000, 86.000],
  ["M9", 835.000, 74.000],
  ["M9", 835.000, 78.000],
  ["M9", 835.000, 82.000],
  ["M9", 835.000, 86.000],
  ["M9", 75.000, 114.000],
  ["M9", 75.000, 118.000],
  ["M9", 75.000, 122.000],
  ["M9", 75.000, 126.000],
  ["M9", 155.000, 114.000],
  ["M9", 155.000, 118.000],
  ["M9", 155.000, 122.000],
  ["M9", 155.000, 126.000],
  ["M9", 235.000, 114.000],
  ["M9", 235.000, 118.000],
  ["M9", 235.000, 122.000],
  ["M9", 235.000, 126.000],
  ["M9", 315.000, 114.000],
  ["M9", 315.000, 118.000],
  ["M9", 315.000, 122.000],
  ["M9", 315.000, 126.000],
  ["M9", 395.000, 114.000],
  ["M9", 395.000, 118.000],
  ["M9", 395.000, 122.000],
  ["M9", 395.000, 126.000],
  ["M9", 475.000, 114.000],
  ["M9", 475.000, 118.000],
  ["M9", 475.000, 122.000],
  ["M9", 475.000, 126.000],
  ["M9", 555.000, 114.000],
  ["M9", 555.000, 118.000],
  ["M9", 555.000, 122.000],
  ["M9", 555.000, 126.000],
  ["M9", 635.000, 114.000],
  ["M9", 635.000, 118.000],
  ["M9", 635.000, 122.000],
  ["M9", 635.000, 126.000],
  ["M9", 715.000, 114.000],
  ["M9", 715.000, 118.000],
  ["M9", 715.000, 122.000],
  ["M9", 715.000, 126.000],
  ["M9", 795.000, 114.000],
  ["M9", 795.000, 118.000],
  ["M9", 795.000, 122.000],
  ["M9", 795.000, 126.000],
  ["M9", 875.000, 114.000],
  ["M9", 875.000, 118.000],
  ["M9", 875.000, 122.000],
  ["M9", 875.000, 126.000],
  ["M9", 35.000, 154.000],
  ["M9", 35.000, 158.000],
  ["M9", 35.000, 162.000],
  ["M9", 35.000, 166.000],
  ["M9", 115.000, 154.000],
  ["M9", 115.000, 158.000],
  ["M9", 115.000, 162.000],
  ["M9", 115.000, 166.000],
  ["M9", 195.000, 154.000],
  ["M9", 195.000, 158.000],
  ["M9", 195.000, 162.000],
  ["M9", 195.000, 166.000],
  ["M9", 275.000, 154.000],
  ["M9", 275.000, 158.000],
  ["M9", 275.000, 162.000],
  ["M9", 275.000, 166.000],
  ["M9", 355.000, 154.000],
  ["M9", 355.000, 158.000],
  ["M9", 355.000, 162.000],
  ["M9", 355.000, 166.000],
  ["M9", 435.000, 154.000],
  ["M9", 435.000, 158.000],
  ["M9", 435.000, 162.000],
  ["M9", 435.000, 166.000],
  ["M9", 515.000, 154.000],
  ["M9", 515.000, 158.000],
  ["M9", 515.000, 162.000],
  ["M9", 515.000, 166.000],
  ["M9", 595.000, 154.000],
  ["M9", 595.000, 158.000],
  ["M9", 595.000, 162.000],
  ["M9", 595.000, 166.000],
  ["M9", 675.000, 154.000],
  ["M9", 675.000, 158.000],
  ["M9", 675.000, 162.000],
  ["M9", 675.000, 166.000],
  ["M9", 755.000, 154.000],
  ["M9", 755.000, 158.000],
  ["M9", 755.000, 162.000],
  ["M9", 755.000, 166.000],
  ["M9", 835.000, 154.000],
  ["M9", 835.000, 158.000],
  ["M9", 835.000, 162.000],
  ["M9", 835.000, 166.000],
]
