# Written by flow/ktex_top/bumps.tcl from the top's grid; do not edit.
[power]
sources.VDD = [
    ["M9", 23.028, 9.075],
    ["M9", 23.028, 14.075],
    ["M9", 23.028, 19.075],
    ["M9", 17.428, 9.075],
    ["M9", 17.428, 14.075],
    ["M9", 17.428, 19.075],
    ["M9", 11.828, 9.075],
    ["M9", 11.828, 14.075],
    ["M9", 11.828, 19.075],
    ["M9", 23.028, 59.075],
    ["M9", 23.028, 64.075],
    ["M9", 23.028, 69.075],
    ["M9", 17.428, 59.075],
    ["M9", 17.428, 64.075],
    ["M9", 17.428, 69.075],
    ["M9", 11.828, 59.075],
    ["M9", 11.828, 64.075],
    ["M9", 11.828, 69.075],
    ["M9", 23.028, 109.075],
    ["M9", 23.028, 114.075],
    ["M9", 23.028, 119.075],
    ["M9", 17.428, 109.075],
    ["M9", 17.428, 114.075],
    ["M9", 17.428, 119.075],
    ["M9", 11.828, 109.075],
    ["M9", 11.828, 114.075],
    ["M9", 11.828, 119.075],
    ["M9", 23.028, 159.075],
    ["M9", 23.028, 164.075],
    ["M9", 23.028, 169.075],
    ["M9", 17.428, 159.075],
    ["M9", 17.428, 164.075],
    ["M9", 17.428, 169.075],
    ["M9", 11.828, 159.075],
    ["M9", 11.828, 164.075],
    ["M9", 11.828, 169.075],
    ["M9", 23.028, 209.075],
    ["M9", 23.028, 214.075],
    ["M9", 23.028, 219.075],
    ["M9", 17.428, 209.075],
    ["M9", 17.428, 214.075],
    ["M9", 17.428, 219.075],
    ["M9", 11.828, 209.075],
    ["M9", 11.828, 214.075],
    ["M9", 11.828, 219.075],
    ["M9", 73.028, 9.075],
    ["M9", 73.028, 14.075],
    ["M9", 73.028, 19.075],
    ["M9", 67.428, 9.075],
    ["M9", 67.428, 14.075],
    ["M9", 67.428, 19.075],
    ["M9", 61.828, 9.075],
    ["M9", 61.828, 14.075],
    ["M9", 61.828, 19.075],
    ["M9", 73.028, 59.075],
    ["M9", 73.028, 64.075],
    ["M9", 73.028, 69.075],
    ["M9", 67.428, 59.075],
    ["M9", 67.428, 64.075],
    ["M9", 67.428, 69.075],
    ["M9", 61.828, 59.075],
    ["M9", 61.828, 64.075],
    ["M9", 61.828, 69.075],
    ["M9", 73.028, 109.075],
    ["M9", 73.028, 114.075],
    ["M9", 73.028, 119.075],
    ["M9", 67.428, 109.075],
    ["M9", 67.428, 114.075],
    ["M9", 67.428, 119.075],
    ["M9", 61.828, 109.075],
    ["M9", 61.828, 114.075],
    ["M9", 61.828, 119.075],
    ["M9", 73.028, 159.075],
    ["M9", 73.028, 164.075],
    ["M9", 73.028, 169.075],
    ["M9", 67.428, 159.075],
    ["M9", 67.428, 164.075],
    ["M9", 67.428, 169.075],
    ["M9", 61.828, 159.075],
    ["M9", 61.828, 164.075],
    ["M9", 61.828, 169.075],
    ["M9", 73.028, 209.075],
    ["M9", 73.028, 214.075],
    ["M9", 73.028, 219.075],
    ["M9", 67.428, 209.075],
    ["M9", 67.428, 214.075],
    ["M9", 67.428, 219.075],
    ["M9", 61.828, 209.075],
    ["M9", 61.828, 214.075],
    ["M9", 61.828, 219.075],
    ["M9", 123.028, 9.075],
    ["M9", 123.028, 14.075],
    ["M9", 123.028, 19.075],
    ["M9", 117.428, 9.075],
    ["M9", 117.428, 14.075],
    ["M9", 117.428, 19.075],
    ["M9", 111.828, 9.075],
    ["M9", 111.828, 14.075],
    ["M9", 111.828, 19.075],
    ["M9", 123.028, 59.075],
    ["M9", 123.028, 64.075],
    ["M9", 123.028, 69.075],
    ["M9", 117.428, 59.075],
    ["M9", 117.428, 64.075],
    ["M9", 117.428, 69.075],
    ["M9", 111.828, 59.075],
    ["M9", 111.828, 64.075],
    ["M9", 111.828, 69.075],
    ["M9", 123.028, 109.075],
    ["M9", 123.028, 114.075],
    ["M9", 123.028, 119.075],
    ["M9", 117.428, 109.075],
    ["M9", 117.428, 114.075],
    ["M9", 117.428, 119.075],
    ["M9", 111.828, 109.075],
    ["M9", 111.828, 114.075],
    ["M9", 111.828, 119.075],
    ["M9", 123.028, 159.075],
    ["M9", 123.028, 164.075],
    ["M9", 123.028, 169.075],
    ["M9", 117.428, 159.075],
    ["M9", 117.428, 164.075],
    ["M9", 117.428, 169.075],
    ["M9", 111.828, 159.075],
    ["M9", 111.828, 164.075],
    ["M9", 111.828, 169.075],
    ["M9", 123.028, 209.075],
    ["M9", 123.028, 214.075],
    ["M9", 123.028, 219.075],
    ["M9", 117.428, 209.075],
    ["M9", 117.428, 214.075],
    ["M9", 117.428, 219.075],
    ["M9", 111.828, 209.075],
    ["M9", 111.828, 214.075],
    ["M9", 111.828, 219.075],
    ["M9", 173.028, 9.075],
    ["M9", 173.028, 14.075],
    ["M9", 173.028, 19.075],
    ["M9", 167.428, 9.075],
    ["M9", 167.428, 14.075],
    ["M9", 167.428, 19.075],
    ["M9", 161.828, 9.075],
    ["M9", 161.828, 14.075],
    ["M9", 161.828, 19.075],
    ["M9", 173.028, 59.075],
    ["M9", 173.028, 64.075],
    ["M9", 173.028, 69.075],
    ["M9", 167.428, 59.075],
    ["M9", 167.428, 64.075],
    ["M9", 167.428, 69.075],
    ["M9", 161.828, 59.075],
    ["M9", 161.828, 64.075],
    ["M9", 161.828, 69.075],
    ["M9", 173.028, 109.075],
    ["M9", 173.028, 114.075],
    ["M9", 173.028, 119.075],
    ["M9", 167.428, 109.075],
    ["M9", 167.428, 114.075],
    ["M9", 167.428, 119.075],
    ["M9", 161.828, 109.075],
    ["M9", 161.828, 114.075],
    ["M9", 161.828, 119.075],
    ["M9", 173.028, 159.075],
    ["M9", 173.028, 164.075],
    ["M9", 173.028, 169.075],
    ["M9", 167.428, 159.075],
    ["M9", 167.428, 164.075],
    ["M9", 167.428, 169.075],
    ["M9", 161.828, 159.075],
    ["M9", 161.828, 164.075],
    ["M9", 161.828, 169.075],
    ["M9", 173.028, 209.075],
    ["M9", 173.028, 214.075],
    ["M9", 173.028, 219.075],
    ["M9", 167.428, 209.075],
    ["M9", 167.428, 214.075],
    ["M9", 167.428, 219.075],
    ["M9", 161.828, 209.075],
    ["M9", 161.828, 214.075],
    ["M9", 161.828, 219.075],
    ["M9", 223.028, 9.075],
    ["M9", 223.028, 14.075],
    ["M9", 223.028, 19.075],
    ["M9", 217.428, 9.075],
    ["M9", 217.428, 14.075],
    ["M9", 217.428, 19.075],
    ["M9", 211.828, 9.075],
    ["M9", 211.828, 14.075],
    ["M9", 211.828, 19.075],
    ["M9", 223.028, 59.075],
    ["M9", 223.028, 64.075],
    ["M9", 223.028, 69.075],
    ["M9", 217.428, 59.075],
    ["M9", 217.428, 64.075],
    ["M9", 217.428, 69.075],
    ["M9", 211.828, 59.075],
    ["M9", 211.828, 64.075],
    ["M9", 211.828, 69.075],
    ["M9", 223.028, 109.075],
    ["M9", 223.028, 114.075],
    ["M9", 223.028, 119.075],
    ["M9", 217.428, 109.075],
    ["M9", 217.428, 114.075],
    ["M9", 217.428, 119.075],
    ["M9", 211.828, 109.075],
    ["M9", 211.828, 114.075],
    ["M9", 211.828, 119.075],
    ["M9", 223.028, 159.075],
    ["M9", 223.028, 164.075],
    ["M9", 223.028, 169.075],
    ["M9", 217.428, 159.075],
    ["M9", 217.428, 164.075],
    ["M9", 217.428, 169.075],
    ["M9", 211.828, 159.075],
    ["M9", 211.828, 164.075],
    ["M9", 211.828, 169.075],
    ["M9", 223.028, 209.075],
    ["M9", 223.028, 214.075],
    ["M9", 223.028, 219.075],
    ["M9", 217.428, 209.075],
    ["M9", 217.428, 214.075],
    ["M9", 217.428, 219.075],
    ["M9", 211.828, 209.075],
    ["M9", 211.828, 214.075],
    ["M9", 211.828, 219.075],
    ["M9", 273.028, 9.075],
    ["M9", 273.028, 14.075],
    ["M9", 273.028, 19.075],
    ["M9", 267.428, 9.075],
    ["M9", 267.428, 14.075],
    ["M9", 267.428, 19.075],
    ["M9", 261.828, 9.075],
    ["M9", 261.828, 14.075],
    ["M9", 261.828, 19.075],
    ["M9", 273.028, 59.075],
    ["M9", 273.028, 64.075],
    ["M9", 273.028, 69.075],
    ["M9", 267.428, 59.075],
    ["M9", 267.428, 64.075],
    ["M9", 267.428, 69.075],
    ["M9", 261.828, 59.075],
    ["M9", 261.828, 64.075],
    ["M9", 261.828, 69.075],
    ["M9", 273.028, 109.075],
    ["M9", 273.028, 114.075],
    ["M9", 273.028, 119.075],
    ["M9", 267.428, 109.075],
    ["M9", 267.428, 114.075],
    ["M9", 267.428, 119.075],
    ["M9", 261.828, 109.075],
    ["M9", 261.828, 114.075],
    ["M9", 261.828, 119.075],
    ["M9", 273.028, 159.075],
    ["M9", 273.028, 164.075],
    ["M9", 273.028, 169.075],
    ["M9", 267.428, 159.075],
    ["M9", 267.428, 164.075],
    ["M9", 267.428, 169.075],
    ["M9", 261.828, 159.075],
    ["M9", 261.828, 164.075],
    ["M9", 261.828, 169.075],
    ["M9", 273.028, 209.075],
    ["M9", 273.028, 214.075],
    ["M9", 273.028, 219.075],
    ["M9", 267.428, 209.075],
    ["M9", 267.428, 214.075],
    ["M9", 267.428, 219.075],
    ["M9", 261.828, 209.075],
    ["M9", 261.828, 214.075],
    ["M9", 261.828, 219.075],
    ["M9", 323.028, 9.075],
    ["M9", 323.028, 14.075],
    ["M9", 323.028, 19.075],
    ["M9", 317.428, 9.075],
    ["M9", 317.428, 14.075],
    ["M9", 317.428, 19.075],
    ["M9", 311.828, 9.075],
    ["M9", 311.828, 14.075],
    ["M9", 311.828, 19.075],
    ["M9", 323.028, 59.075],
    ["M9", 323.028, 64.075],
    ["M9", 323.028, 69.075],
    ["M9", 317.428, 59.075],
    ["M9", 317.428, 64.075],
    ["M9", 317.428, 69.075],
    ["M9", 311.828, 59.075],
    ["M9", 311.828, 64.075],
    ["M9", 311.828, 69.075],
    ["M9", 323.028, 109.075],
    ["M9", 323.028, 114.075],
    ["M9", 323.028, 119.075],
    ["M9", 317.428, 109.075],
    ["M9", 317.428, 114.075],
    ["M9", 317.428, 119.075],
    ["M9", 311.828, 109.075],
    ["M9", 311.828, 114.075],
    ["M9", 311.828, 119.075],
    ["M9", 323.028, 159.075],
    ["M9", 323.028, 164.075],
    ["M9", 323.028, 169.075],
    ["M9", 317.428, 159.075],
    ["M9", 317.428, 164.075],
    ["M9", 317.428, 169.075],
    ["M9", 311.828, 159.075],
    ["M9", 311.828, 164.075],
    ["M9", 311.828, 169.075],
    ["M9", 323.028, 209.075],
    ["M9", 323.028, 214.075],
    ["M9", 323.028, 219.075],
    ["M9", 317.428, 209.075],
    ["M9", 317.428, 214.075],
    ["M9", 317.428, 219.075],
    ["M9", 311.828, 209.075],
    ["M9", 311.828, 214.075],
    ["M9", 311.828, 219.075],
]
sources.VSS = [
    ["M9", 48.028, 34.075],
    ["M9", 48.028, 39.075],
    ["M9", 48.028, 44.075],
    ["M9", 42.428, 34.075],
    ["M9", 42.428, 39.075],
    ["M9", 42.428, 44.075],
    ["M9", 36.828, 34.075],
    ["M9", 36.828, 39.075],
    ["M9", 36.828, 44.075],
    ["M9", 48.028, 84.075],
    ["M9", 48.028, 89.075],
    ["M9", 48.028, 94.075],
    ["M9", 42.428, 84.075],
    ["M9", 42.428, 89.075],
    ["M9", 42.428, 94.075],
    ["M9", 36.828, 84.075],
    ["M9", 36.828, 89.075],
    ["M9", 36.828, 94.075],
    ["M9", 48.028, 134.075],
    ["M9", 48.028, 139.075],
    ["M9", 48.028, 144.075],
    ["M9", 42.428, 134.075],
    ["M9", 42.428, 139.075],
    ["M9", 42.428, 144.075],
    ["M9", 36.828, 134.075],
    ["M9", 36.828, 139.075],
    ["M9", 36.828, 144.075],
    ["M9", 48.028, 184.075],
    ["M9", 48.028, 189.075],
    ["M9", 48.028, 194.075],
    ["M9", 42.428, 184.075],
    ["M9", 42.428, 189.075],
    ["M9", 42.428, 194.075],
    ["M9", 36.828, 184.075],
    ["M9", 36.828, 189.075],
    ["M9", 36.828, 194.075],
    ["M9", 98.028, 34.075],
    ["M9", 98.028, 39.075],
    ["M9", 98.028, 44.075],
    ["M9", 92.428, 34.075],
    ["M9", 92.428, 39.075],
    ["M9", 92.428, 44.075],
    ["M9", 86.828, 34.075],
    ["M9", 86.828, 39.075],
    ["M9", 86.828, 44.075],
    ["M9", 98.028, 84.075],
    ["M9", 98.028, 89.075],
    ["M9", 98.028, 94.075],
    ["M9", 92.428, 84.075],
    ["M9", 92.428, 89.075],
    ["M9", 92.428, 94.075],
    ["M9", 86.828, 84.075],
    ["M9", 86.828, 89.075],
    ["M9", 86.828, 94.075],
    ["M9", 98.028, 134.075],
    ["M9", 98.028, 139.075],
    ["M9", 98.028, 144.075],
    ["M9", 92.428, 134.075],
    ["M9", 92.428, 139.075],
    ["M9", 92.428, 144.075],
    ["M9", 86.828, 134.075],
    ["M9", 86.828, 139.075],
    ["M9", 86.828, 144.075],
    ["M9", 98.028, 184.075],
    ["M9", 98.028, 189.075],
    ["M9", 98.028, 194.075],
    ["M9", 92.428, 184.075],
    ["M9", 92.428, 189.075],
    ["M9", 92.428, 194.075],
    ["M9", 86.828, 184.075],
    ["M9", 86.828, 189.075],
    ["M9", 86.828, 194.075],
    ["M9", 148.028, 34.075],
    ["M9", 148.028, 39.075],
    ["M9", 148.028, 44.075],
    ["M9", 142.428, 34.075],
    ["M9", 142.428, 39.075],
    ["M9", 142.428, 44.075],
    ["M9", 136.828, 34.075],
    ["M9", 136.828, 39.075],
    ["M9", 136.828, 44.075],
    ["M9", 148.028, 84.075],
    ["M9", 148.028, 89.075],
    ["M9", 148.028, 94.075],
    ["M9", 142.428, 84.075],
    ["M9", 142.428, 89.075],
    ["M9", 142.428, 94.075],
    ["M9", 136.828, 84.075],
    ["M9", 136.828, 89.075],
    ["M9", 136.828, 94.075],
    ["M9", 148.028, 134.075],
    ["M9", 148.028, 139.075],
    ["M9", 148.028, 144.075],
    ["M9", 142.428, 134.075],
    ["M9", 142.428, 139.075],
    ["M9", 142.428, 144.075],
    ["M9", 136.828, 134.075],
    ["M9", 136.828, 139.075],
    ["M9", 136.828, 144.075],
    ["M9", 148.028, 184.075],
    ["M9", 148.028, 189.075],
    ["M9", 148.028, 194.075],
    ["M9", 142.428, 184.075],
    ["M9", 142.428, 189.075],
    ["M9", 142.428, 194.075],
    ["M9", 136.828, 184.075],
    ["M9", 136.828, 189.075],
    ["M9", 136.828, 194.075],
    ["M9", 198.028, 34.075],
    ["M9", 198.028, 39.075],
    ["M9", 198.028, 44.075],
    ["M9", 192.428, 34.075],
    ["M9", 192.428, 39.075],
    ["M9", 192.428, 44.075],
    ["M9", 186.828, 34.075],
    ["M9", 186.828, 39.075],
    ["M9", 186.828, 44.075],
    ["M9", 198.028, 84.075],
    ["M9", 198.028, 89.075],
    ["M9", 198.028, 94.075],
    ["M9", 192.428, 84.075],
    ["M9", 192.428, 89.075],
    ["M9", 192.428, 94.075],
    ["M9", 186.828, 84.075],
    ["M9", 186.828, 89.075],
    ["M9", 186.828, 94.075],
    ["M9", 198.028, 134.075],
    ["M9", 198.028, 139.075],
    ["M9", 198.028, 144.075],
    ["M9", 192.428, 134.075],
    ["M9", 192.428, 139.075],
    ["M9", 192.428, 144.075],
    ["M9", 186.828, 134.075],
    ["M9", 186.828, 139.075],
    ["M9", 186.828, 144.075],
    ["M9", 198.028, 184.075],
    ["M9", 198.028, 189.075],
    ["M9", 198.028, 194.075],
    ["M9", 192.428, 184.075],
    ["M9", 192.428, 189.075],
    ["M9", 192.428, 194.075],
    ["M9", 186.828, 184.075],
    ["M9", 186.828, 189.075],
    ["M9", 186.828, 194.075],
    ["M9", 248.028, 34.075],
    ["M9", 248.028, 39.075],
    ["M9", 248.028, 44.075],
    ["M9", 242.428, 34.075],
    ["M9", 242.428, 39.075],
    ["M9", 242.428, 44.075],
    ["M9", 236.828, 34.075],
    ["M9", 236.828, 39.075],
    ["M9", 236.828, 44.075],
    ["M9", 248.028, 84.075],
    ["M9", 248.028, 89.075],
    ["M9", 248.028, 94.075],
    ["M9", 242.428, 84.075],
    ["M9", 242.428, 89.075],
    ["M9", 242.428, 94.075],
    ["M9", 236.828, 84.075],
    ["M9", 236.828, 89.075],
    ["M9", 236.828, 94.075],
    ["M9", 248.028, 134.075],
    ["M9", 248.028, 139.075],
    ["M9", 248.028, 144.075],
    ["M9", 242.428, 134.075],
    ["M9", 242.428, 139.075],
    ["M9", 242.428, 144.075],
    ["M9", 236.828, 134.075],
    ["M9", 236.828, 139.075],
    ["M9", 236.828, 144.075],
    ["M9", 248.028, 184.075],
    ["M9", 248.028, 189.075],
    ["M9", 248.028, 194.075],
    ["M9", 242.428, 184.075],
    ["M9", 242.428, 189.075],
    ["M9", 242.428, 194.075],
    ["M9", 236.828, 184.075],
    ["M9", 236.828, 189.075],
    ["M9", 236.828, 194.075],
    ["M9", 298.028, 34.075],
    ["M9", 298.028, 39.075],
    ["M9", 298.028, 44.075],
    ["M9", 292.428, 34.075],
    ["M9", 292.428, 39.075],
    ["M9", 292.428, 44.075],
    ["M9", 286.828, 34.075],
    ["M9", 286.828, 39.075],
    ["M9", 286.828, 44.075],
    ["M9", 298.028, 84.075],
    ["M9", 298.028, 89.075],
    ["M9", 298.028, 94.075],
    ["M9", 292.428, 84.075],
    ["M9", 292.428, 89.075],
    ["M9", 292.428, 94.075],
    ["M9", 286.828, 84.075],
    ["M9", 286.828, 89.075],
    ["M9", 286.828, 94.075],
    ["M9", 298.028, 134.075],
    ["M9", 298.028, 139.075],
    ["M9", 298.028, 144.075],
    ["M9", 292.428, 134.075],
    ["M9", 292.428, 139.075],
    ["M9", 292.428, 144.075],
    ["M9", 286.828, 134.075],
    ["M9", 286.828, 139.075],
    ["M9", 286.828, 144.075],
    ["M9", 298.028, 184.075],
    ["M9", 298.028, 189.075],
    ["M9", 298.028, 194.075],
    ["M9", 292.428, 184.075],
    ["M9", 292.428, 189.075],
    ["M9", 292.428, 194.075],
    ["M9", 286.828, 184.075],
    ["M9", 286.828, 189.075],
    ["M9", 286.828, 194.075],
    ["M9", 348.028, 34.075],
    ["M9", 348.028, 39.075],
    ["M9", 348.028, 44.075],
    ["M9", 342.428, 34.075],
    ["M9", 342.428, 39.075],
    ["M9", 342.428, 44.075],
    ["M9", 336.828, 34.075],
    ["M9", 336.828, 39.075],
    ["M9", 336.828, 44.075],
    ["M9", 348.028, 84.075],
    ["M9", 348.028, 89.075],
    ["M9", 348.028, 94.075],
    ["M9", 342.428, 84.075],
    ["M9", 342.428, 89.075],
    ["M9", 342.428, 94.075],
    ["M9", 336.828, 84.075],
    ["M9", 336.828, 89.075],
    ["M9", 336.828, 94.075],
    ["M9", 348.028, 134.075],
    ["M9", 348.028, 139.075],
    ["M9", 348.028, 144.075],
    ["M9", 342.428, 134.075],
    ["M9", 342.428, 139.075],
    ["M9", 342.428, 144.075],
    ["M9", 336.828, 134.075],
    ["M9", 336.828, 139.075],
    ["M9", 336.828, 144.075],
    ["M9", 348.028, 184.075],
    ["M9", 348.028, 189.075],
    ["M9", 348.028, 194.075],
    ["M9", 342.428, 184.075],
    ["M9", 342.428, 189.075],
    ["M9", 342.428, 194.075],
    ["M9", 336.828, 184.075],
    ["M9", 336.828, 189.075],
    ["M9", 336.828, 194.075],
]
